#!/usr/bin/env python3
"""Scenarios for the target channel testbench: pulses, hop rows, stored samples and parameter sets."""
import json
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
from model.params import P

GUARD = P["GUARD"]

# ADC pins to DAC pins of a sample read while ts_now is presented, as target_channel derives it:
# LAT_IN, the channel's 6 cycles, echo_summer's 3 and LAT_OUT
LATENCY = P["LAT_IN"] + 6 + 3 + P["LAT_OUT"]
HISTORY_DELAY = 3
STREAM_LAG = 60


def delay_word(samples):
    """DELAY register (u20.24) for a delay in samples."""
    return int(round(samples * (1 << 24)))


def make_rows(rng):
    rows = []
    for _ in range(512):
        rows.append({
            "f_rf": rng.randrange(60 << 31, 400 << 31),
            "f_if": rng.randrange(-(1 << 31) // 3, (1 << 31) // 3) & 0xFFFFFFFF,
            "phase_cal": rng.getrandbits(16),
            "gain_cal": rng.randrange(9000, 26000),
        })
    return rows


def pulse_train(rng, start, count, width=(27, 70), gap=(8, 40)):
    pulses = []
    le = start
    for _ in range(count):
        w = rng.randint(*width)
        pulses.append({"le": le, "te": le + w, "hop": rng.getrandbits(8), "bank": rng.getrandbits(1),
                       "exp": rng.randint(0, 7), "lost": 0, "dropped": 0, "long": 0, "absent": 0})
        le = le + w + rng.randint(*gap)
    return pulses


def target_set(at, mode, delay=None, tau0=0, ts0=0, rate=0, gain=16384, phase=0, enable=1):
    if delay is not None:
        tau0 = delay_word(delay) << 16
    return {"at": at, "mode": mode, "tau0": tau0, "ts0": ts0, "rate": rate, "gain": gain,
            "phase": phase, "enable": enable}


def base_case(name, seed, ts_base, cycles):
    rng = random.Random(seed)
    return rng, {
        "name": name, "seed": seed, "ts_base": ts_base, "cycles": cycles, "latency": LATENCY,
        "history_delay": HISTORY_DELAY, "stream_lag": STREAM_LAG, "history_wait": [3, 10], "row_wait": [2, 4],
        "rows": make_rows(rng), "pulses": [], "sets": [], "events": [],
    }


def cases():
    out = []

    # nearest target, back-to-back echoes of different hops, window edges, the
    # 24-bit wrap, a lost and a dropped entry, two pulses that the history did
    # not enter, and one long pulse
    base = (1 << 24) * 5 - 3000
    rng, case = base_case("short", 11, base, 9000)
    case["sets"].append(target_set(0, 2, delay=100.3, ts0=base - 4000, rate=-31415, gain=23000, phase=0x1234))
    pulses = pulse_train(rng, base + 300, 40, width=(27, 60), gap=(8, 30))
    pulses[5]["lost"] = 1
    pulses[9]["dropped"] = 1
    pulses[14]["absent"] = 1
    pulses[27]["absent"] = 1
    last = pulses[-1]["te"] + 20
    pulses.append({"le": last, "te": last + 2000, "hop": 7, "bank": 1, "exp": 3, "lost": 0, "dropped": 0, "long": 0,
                   "absent": 0})
    case["pulses"] = pulses
    out.append(case)

    # the same with the slowest arbitration on both read ports
    rng, case = base_case("short_slow", 12, (1 << 36) + 77, 6000)
    case["history_wait"] = [10, 10]
    case["row_wait"] = [3, 3]
    case["sets"].append(target_set(0, 2, delay=100.0, ts0=(1 << 36), rate=0, gain=40000, phase=0x8000))
    case["pulses"] = pulse_train(rng, (1 << 36) + 400, 30, width=(27, 40), gap=(8, 12))
    out.append(case)

    # a rate that makes d fall by one between two back-to-back pulses, so
    # that the second window would overlap the first
    base = 123456789
    rng, case = base_case("overlap", 13, base, 7000)
    le1 = base + 600
    le2 = le1 + 27 + 8
    rho = -int(0.002 / 35 * (1 << 40))
    tau_at_le1 = 2000.5 + 0.001
    case["sets"].append(target_set(0, 2, tau0=delay_word(tau_at_le1) << 16, ts0=le1, rate=rho, gain=17000))
    case["pulses"] = [
        {"le": le1, "te": le1 + 27, "hop": 3, "bank": 0, "exp": 2, "lost": 0, "dropped": 0, "long": 0, "absent": 0},
        {"le": le2, "te": le2 + 40, "hop": 200, "bank": 1, "exp": 5, "lost": 0, "dropped": 0, "long": 0, "absent": 0},
    ] + pulse_train(rng, le2 + 200, 20, width=(27, 50), gap=(8, 60))
    out.append(case)

    # a delay above 2**18 samples, so that the age takes the long product
    base = 987654321
    rng, case = base_case("long", 14, base, 290000)
    case["sets"].append(target_set(0, 2, delay=270001.7, ts0=base - 10 ** 7, rate=211113, gain=12000, phase=77))
    case["pulses"] = pulse_train(rng, base + 1000, 6, width=(27, 300), gap=(8, 2000))
    out.append(case)

    # delay changes: within the slack, a rate change, and a jump
    base = (1 << 40) - 20000
    rng, case = base_case("change", 15, base, 40000)
    case["sets"].append(target_set(0, 2, delay=2000.25, ts0=base, rate=5000, gain=20000, phase=0x4000))
    case["sets"].append(target_set(10000, 1, delay=2300.5, rate=5000, gain=20000, phase=0x4000))
    case["sets"].append(target_set(18000, 0, rate=-90000, gain=30000, phase=0x100))
    case["sets"].append(target_set(26000, 1, delay=6000.0, rate=0, gain=16384, phase=0))
    case["sets"].append(target_set(34000, 1, delay=5700.0, rate=0, gain=16384, phase=0))
    case["sets"].append(target_set(40000, 1, delay=900.0, rate=0, gain=16384, phase=0))
    case["sets"].append(target_set(48000, 0, rate=0, gain=16384, phase=0, enable=0))
    case["sets"].append(target_set(51000, 0, rate=700, gain=9000, phase=0x2000, enable=1))
    case["pulses"] = pulse_train(rng, base + 500, 620, width=(27, 80), gap=(8, 60))
    case["cycles"] = 56000
    case["expect_omitted"] = 1
    case["expect_jump"] = 1
    out.append(case)

    # late reads: the stream stalls in the middle of an echo
    base = 5555555
    rng, case = base_case("late", 16, base, 5000)
    case["sets"].append(target_set(0, 2, delay=100.0, ts0=base, rate=0, gain=16384))
    case["pulses"] = pulse_train(rng, base + 300, 25, width=(40, 90), gap=(8, 50))
    stall_at = case["pulses"][10]["le"] + 100 - GUARD - LATENCY + 15
    case["events"].append({"at": stall_at, "kind": 1, "value": 30})
    case["expect_late"] = 1
    out.append(case)

    # a sys_clk reset in mid-traffic with a moving target: the restored
    # running delay must continue exactly
    base = 3 * (1 << 30) + 12345
    rng, case = base_case("reset", 17, base, 20000)
    case["sets"].append(target_set(0, 2, delay=1500.4, ts0=base - 123456, rate=3000000, gain=25000, phase=0x7777))
    case["pulses"] = pulse_train(rng, base + 400, 220, width=(27, 60), gap=(8, 40))
    case["events"].append({"at": base + 9000, "kind": 2, "value": 300})
    out.append(case)

    for case in out:
        case["pulses"] = [p for p in case["pulses"] if p["te"] + 200 < case["ts_base"] + case["cycles"]]
    return out


def write(case, directory):
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "case.json"), "w") as f:
        json.dump(case, f)
    rng = random.Random(case["seed"] * 7 + 1)
    first = case["ts_base"] - 4096
    count = case["cycles"] + 4096
    with open(os.path.join(directory, "samples.hex"), "w") as f:
        for _ in range(count):
            f.write(f"{rng.getrandbits(24):06x}\n")
    with open(os.path.join(directory, "rows.hex"), "w") as f:
        for row in case["rows"]:
            f.write(f"{row['f_rf']:010x}{row['f_if']:08x}{row['phase_cal']:04x}{row['gain_cal']:04x}\n")
    with open(os.path.join(directory, "pulses.hex"), "w") as f:
        for p in case["pulses"]:
            flags = p["lost"] | (p["dropped"] << 1) | (p["long"] << 2) | (p["absent"] << 3)
            f.write(f"{p['le']:012x}{p['te']:012x}{p['hop']:02x}{p['bank']:x}{p['exp']:x}{flags:x}\n")
    with open(os.path.join(directory, "sets.hex"), "w") as f:
        for s in case["sets"]:
            at = case["ts_base"] + s["at"]
            f.write(f"{at:012x}{s['mode']:x}{s['tau0']:015x}{s['ts0'] & ((1 << 48) - 1):012x}"
                    f"{s['rate'] & 0xFFFFFFFF:08x}{s['gain']:05x}{s['phase']:04x}{s['enable']:x}\n")
    with open(os.path.join(directory, "events.hex"), "w") as f:
        for e in case["events"]:
            f.write(f"{e['at']:012x}{e['kind']:x}{e['value']:012x}\n")
    return {"first": first, "count": count}
