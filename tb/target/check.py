#!/usr/bin/env python3
"""Check a target channel run against the integer reference."""
import json
import os
import sys

sys.dont_write_bytecode = True

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import target_ref as ref

# an echo whose window starts this close after a take may be omitted,
# because the engine works through the queued pulses after the take
TAKE_MARGIN = 2500


class Result:
    def __init__(self, name):
        self.name = name
        self.passed = 0
        self.failed = 0
        self.notes = []

    def check(self, ok, note):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
            if len(self.notes) < 12:
                self.notes.append(note)


def parse_log(path):
    takes, starts, outputs, lates, ages, counters, resets = [], [], {}, [], [], None, []
    with open(path) as f:
        for line in f:
            part = line.split()
            if not part:
                continue
            if part[0] in ("T", "U"):
                takes.append((int(part[1], 16), int(part[2], 16), int(part[3], 16), int(part[4], 16), part[0] == "U"))
            elif part[0] == "R":
                resets.append((int(part[1], 16), int(part[2], 16)))
            elif part[0] == "S":
                starts.append((int(part[1], 16), int(part[2], 16)))
            elif part[0] == "O":
                outputs[int(part[1], 16)] = (ref.signed(int(part[2], 16), 18), ref.signed(int(part[3], 16), 18))
            elif part[0] == "L":
                lates.append(int(part[1], 16))
            elif part[0] == "X":
                ages.append(line.strip())
            elif part[0] == "C":
                counters = [int(x) for x in part[1:]]
            else:
                raise ValueError(f"{path}: line not understood: {line.strip()}")
    return takes, starts, outputs, lates, ages, counters, resets


def check_case(directory):
    with open(os.path.join(directory, "case.json")) as f:
        case = json.load(f)
    result = Result(case["name"])
    latency = case["latency"]
    first = case["ts_base"] - 4096
    samples = []
    with open(os.path.join(directory, "samples.hex")) as f:
        for line in f:
            samples.append(int(line, 16))

    def stored(stamp):
        offset = stamp - first
        word = samples[offset] if 0 <= offset < len(samples) else 0
        return ref.signed(word & 0xFFF, 12), ref.signed(word >> 12, 12)

    log = os.path.join(directory, "log.txt")
    lost = [i for i, p in enumerate(case["pulses"]) if p["lost"]]
    if not os.path.exists(log):
        result.check(False, "no log written")
        return result
    takes, starts, outputs, lates, ages, counters, resets = parse_log(log)
    result.check(counters is not None, "log has no counter line (run cut short)")
    if counters is None:
        return result
    echoes, late, dropped, jump, omitted, age_errors, restarts = counters
    result.check(not ages and age_errors == 0, f"age check disagrees with the stream: {ages[:3]}")

    # the running delay after every take; a restore after a reset offers
    # the active copy again
    states = []
    state = None
    scheduled = iter(case["sets"])
    for ts_take, mode, run_tau0, run_ts0, restore in takes:
        if restore:
            result.check(state is not None and mode == 2 and (run_tau0, run_ts0) == (state["tau0"], state["ts0"]),
                         f"restore at {ts_take:x} ran with ({run_tau0:x}, {run_ts0:x})")
            if state is not None:
                state = dict(state, take=ts_take)
                states.append(state)
            continue
        offered = next(scheduled, None)
        result.check(offered is not None, "more takes than offered sets")
        if offered is None:
            break
        result.check(mode == offered["mode"], f"take at {ts_take:x} has mode {mode}")
        if mode == 0:
            tau0 = ref.running_delay(state["tau0"], state["ts0"], state["rho"], ts_take)
            ts0 = ts_take
        elif mode == 1:
            tau0, ts0 = offered["tau0"], ts_take
        else:
            tau0, ts0 = offered["tau0"], offered["ts0"] & ref.MASK48
        result.check((run_tau0, run_ts0) == (tau0, ts0),
                     f"take at {ts_take:x}: ran with ({run_tau0:x}, {run_ts0:x}), expected ({tau0:x}, {ts0:x})")
        state = {"take": ts_take, "tau0": tau0, "ts0": ts0, "rho": ref.signed(offered["rate"], 32),
                 "gain": offered["gain"], "phase": offered["phase"], "enable": offered["enable"]}
        states.append(state)
    result.check(len(states) - len(resets) == len(case["sets"]), f"{len(states) - len(resets)} of {len(case['sets'])} sets taken")

    def state_at(stamp):
        chosen = None
        for s in states:
            if s["take"] < stamp:
                chosen = s
        return chosen

    def echo_of(pulse, s):
        row = case["rows"][pulse["bank"] * 256 + pulse["hop"]]
        tau = ref.running_delay(s["tau0"], s["ts0"], s["rho"], pulse["le"])
        d, theta_p, delta, amp = ref.echo_parameters(row["f_rf"], row["f_if"], row["phase_cal"], row["gain_cal"],
                                                     tau, s["rho"], s["gain"], s["phase"])
        lo, hi = ref.window(pulse["le"], pulse["te"], pulse["lost"])
        return d, theta_p, delta, amp, lo + d, hi + d

    # played echoes, sample by sample
    expected = {}
    played = set()
    previous_end = None
    for dac, index in starts:
        result.check(index < len(case["pulses"]), f"echo start names entry {index}")
        if index >= len(case["pulses"]):
            continue
        pulse = case["pulses"][index]
        s = state_at(dac - latency)
        result.check(s is not None and s["enable"], f"echo of entry {index} without an enabled set")
        if s is None:
            continue
        d, theta_p, delta, amp, first_dac, last_dac = echo_of(pulse, s)
        switch = first_dac if previous_end is None else max(first_dac, previous_end + 1)
        result.check(dac == switch, f"entry {index}: window starts at {dac:x}, expected {switch:x}")
        result.check(not pulse["dropped"], f"dropped entry {index} was repeated")
        played.add(index)
        muted_from = min([m for m in lates if switch <= m <= last_dac] +
                         [r for r, _ in resets if switch <= r <= last_dac], default=None)
        for m in range(switch, last_dac + 1):
            if muted_from is not None and m >= muted_from:
                value = (0, 0)
            else:
                st_i, st_q = stored(m - d)
                value = ref.rotate(st_i, st_q, (theta_p + (m - first_dac) * delta) & ref.MASK32, amp, pulse["exp"])
            expected[m] = value
        previous_end = last_dac

    end_dac = case["ts_base"] + case["cycles"] + latency - 10
    for m, value in expected.items():
        if m < end_dac:
            result.check(outputs.get(m, (0, 0)) == value,
                         f"DAC {m:x}: got {outputs.get(m, (0, 0))}, expected {value}")
    stray = [m for m in outputs if m not in expected]
    result.check(not stray, f"{len(stray)} output samples outside every echo window, first at {min(stray, default=0):x}")

    # pulses that were not repeated must be dropped, omitted or skipped after
    # a jump; a reset clears the history and the counters, so only pulses that
    # reach the history after the last restore are accounted for
    restored = max([t[0] for t in takes if t[4]], default=None)
    entered = case["history_delay"] + 33

    def after_restore(pulse):
        return restored is None or pulse["le"] + entered > restored

    unplayed = 0
    for index, pulse in enumerate(case["pulses"]):
        if index in played or pulse["dropped"] or pulse["absent"] or not after_restore(pulse):
            continue
        s = state_at(pulse["le"])
        if s is None or not s["enable"]:
            continue
        d = echo_of(pulse, s)[0]
        start_stamp = pulse["le"] - ref.GUARD + d - latency
        later = state_at(start_stamp)
        if later is not None and later is not s:
            d = echo_of(pulse, later)[0]
            start_stamp = pulse["le"] - ref.GUARD + d - latency
            s = later
        if start_stamp + 400 > case["ts_base"] + case["cycles"] or not s["enable"]:
            continue
        unplayed += 1
        result.check(start_stamp < s["take"] + TAKE_MARGIN,
                     f"entry {index} (window from {start_stamp + latency:x}) was not repeated")
    result.check(all(i in played for i in lost), f"lost entries {lost} not all repeated")
    last_reset = max([r for r, _ in resets], default=-1)
    counted_starts = [m for m, _ in starts if m > last_reset]
    counted_lates = [m for m in lates if m > last_reset]
    result.check(echoes == len(counted_starts), f"echo counter {echoes}, {len(counted_starts)} starts seen")
    result.check(late == len(counted_lates), f"late counter {late}, {len(counted_lates)} late reads seen")
    result.check(dropped == sum(p["dropped"] for p in case["pulses"]
                                if p["le"] + 60 < case["ts_base"] + case["cycles"] and after_restore(p)),
                 f"dropped counter {dropped}")
    result.check(omitted + jump >= unplayed, f"omitted {omitted} + jump {jump} below {unplayed} echoes not repeated")
    for expectation, value, name in ((case.get("expect_late"), late, "late reads"),
                                     (case.get("expect_omitted"), omitted, "echoes omitted at a delay change"),
                                     (case.get("expect_jump"), jump, "echoes skipped after a jump")):
        if expectation is not None:
            result.check(value >= expectation, f"{name}: {value}, expected at least {expectation}")
    return result


def main():
    total_pass = total_fail = 0
    for directory in sys.argv[1:]:
        try:
            result = check_case(directory)
        except Exception as error:
            result = Result(os.path.basename(directory.rstrip("/")))
            result.check(False, f"checker stopped: {error}")
        total_pass += result.passed
        total_fail += result.failed
        print(f"{result.name}: {result.passed} passed, {result.failed} failed")
        for note in result.notes:
            print("   ", note)
    print(f"{total_pass} passed, {total_fail} failed")
    sys.exit(1 if total_fail or not sys.argv[1:] else 0)


if __name__ == "__main__":
    main()
