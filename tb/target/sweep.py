#!/usr/bin/env python3
"""Nearest-target timeline: the slowest history and row answers at which every echo is still repeated.

Both reads are asked for one cycle after the pulse event is registered, so the timeline allows
max(h, r - 3) <= d - L - GUARD - 33 - LEAD - 22. At a delay of 100 samples the history wait h is
stepped across that limit for row waits r of 2, 3 and 4, and r across it for h of 3 and 6; inside
the limit every echo must be repeated and outside it none. Prints one line per run and N passed,
M failed.
"""
import argparse
import os
import subprocess
import sys

sys.dont_write_bytecode = True

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, HERE)
import cases
import check
from run import RTL

DELAY = 100
LEAD = 4


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "target", "sweep"))
    parser.add_argument("--rtl", default="rtl", help="directory of the RTL under test")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    vvp = os.path.join(args.out, "channel.vvp")
    build = subprocess.run(["iverilog", "-g2005", "-o", vvp, "-I", "rtl", os.path.join("tb", "target", "tb_target.v")] +
                           [os.path.join(args.rtl, name) for name in RTL],
                           cwd=ROOT, capture_output=True, text=True)
    if build.returncode != 0:
        print(build.stdout + build.stderr)
        print("0 passed, 1 failed")
        sys.exit(1)

    limit = DELAY - cases.LATENCY - cases.GUARD - cases.P["EV_PULSE_AT"] - LEAD - 22
    runs = [(history, row) for row in (2, 3, 4) for history in range(limit - 1, limit + 3)]
    runs += [(history, row) for history in (3, 6) for row in range(limit + 1, limit + 6)]
    passed = failed = 0
    for history, row in runs:
        base = (1 << 36) + 77
        rng, case = cases.base_case(f"h{history}_r{row}", 12, base, 6000)
        case["history_wait"] = [history, history]
        case["row_wait"] = [row, row]
        case["sets"].append(cases.target_set(0, 2, delay=float(DELAY), ts0=base, gain=40000, phase=0x8000))
        case["pulses"] = [p for p in cases.pulse_train(rng, base + 400, 20, width=(27, 40), gap=(150, 200))
                          if p["te"] + 200 < base + case["cycles"]]
        directory = os.path.join(args.out, case["name"])
        layout = cases.write(case, directory)
        plus = [f"+dir={directory}", f"+ts_base={base:x}", f"+first={layout['first']:x}",
                f"+cycles={case['cycles']}", f"+pulses={len(case['pulses'])}", f"+sets=1", "+events=0",
                f"+history_delay={case['history_delay']}", f"+stream_lag={case['stream_lag']}",
                f"+history_low={history}", f"+history_high={history}", f"+row_low={row}", f"+row_high={row}",
                f"+seed={case['seed']}"]
        subprocess.run(["vvp", "-n", vvp] + plus, cwd=ROOT, capture_output=True)
        try:
            counters = check.parse_log(os.path.join(directory, "log.txt"))[5]
        except (OSError, ValueError) as error:
            counters = None
            print(f"h {history}, r {row}: {error}")
        in_time = max(history, row - 3) <= limit
        if counters is None:
            ok = False
        elif in_time:
            ok = counters[0] == len(case["pulses"]) and check.check_case(directory).failed == 0
        else:
            ok = counters[0] == 0
        passed += ok
        failed += not ok
        seen = "no counters" if counters is None else f"{counters[0]} of {len(case['pulses'])} echoes"
        print(f"h {history}, r {row}: {seen}, {'every' if in_time else 'no'} echo expected, "
              f"{'ok' if ok else 'FAIL'}")
    print(f"limit max(h, r - 3) = {limit}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
