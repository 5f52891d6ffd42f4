#!/usr/bin/env bash
# Usage: tb/regbus/ooc.sh [seeds...]; regs_file alone, every clock a third above its rate, grades 8 and 7
set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-build}
case $build in /*) ;; *) build=$root/$build ;; esac
out=$build/regbus/ooc
seeds=${*:-1 2 3 4}
lut_budget=${LUT_BUDGET:-2000}
ff_budget=${FF_BUDGET:-2500}

mkdir -p "$out"
cd "$root" || exit 1

for tool in yosys nextpnr-ecp5 python3; do
    if ! command -v "$tool" > /dev/null; then
        echo "missing tool: $tool"
        echo "regbus ooc: 0 passed, 1 failed"
        exit 1
    fi
done

rm -f "$out"/stat.txt "$out"/report_g*_s*.json
if ! yosys -q -l "$out/synth.log" -p "
        read_verilog -DSYNTHESIS -Irtl rtl/regs_file.v rtl/reg_mirror.v rtl/lib/cdc_handshake.v
        read_verilog rtl/lib/reset_handshake.v rtl/lib/sync_bit.v
        synth_ecp5 -top regs_file -nowidelut -json $out/regs_file.json
        tee -q -o $out/stat.txt stat" > /dev/null 2>&1; then
    echo "synthesis failed, see $out/synth.log"
    echo "regbus ooc: 0 passed, 1 failed"
    exit 1
fi

cat > "$out/clocks.py" <<'EOF'
ctx.addClock("reg_clk", 166.7)
ctx.addClock("adc_clk", 133.3)
ctx.addClock("sys_clk", 133.3)
ctx.addClock("sram_clk", 177.8)
ctx.addClock("mon_clk", 51.7)
EOF

for speed in 8 7; do
    for seed in $seeds; do
        nextpnr-ecp5 --85k --package CABGA381 --speed "$speed" --out-of-context --seed "$seed" \
            --json "$out/regs_file.json" --pre-pack "$out/clocks.py" \
            --report "$out/report_g${speed}_s$seed.json" --log "$out/pnr_g${speed}_s$seed.log" > /dev/null 2>&1 &
    done
done
wait

python3 - "$out" "$lut_budget" "$ff_budget" $seeds <<'EOF'
import json
import os
import re
import sys

out, lut_budget, ff_budget, seeds = sys.argv[1], int(sys.argv[2]), int(sys.argv[3]), sys.argv[4:]
targets = {"reg_clk": 166.7, "adc_clk": 133.3, "sys_clk": 133.3, "sram_clk": 177.8, "mon_clk": 51.7}
passed = failed = 0


def verdict(ok, text):
    global passed, failed
    passed += ok
    failed += not ok
    print(f"{'pass' if ok else 'FAIL'}: {text}")


cells = {}
for line in open(f"{out}/stat.txt"):
    match = re.match(r"\s+(\d+)\s+(\w+)\s*$", line)
    if match:
        cells[match.group(2)] = int(match.group(1))
print("cells: " + ", ".join(f"{k} {v}" for k, v in sorted(cells.items())))
luts = cells.get("LUT4", 0) + 2 * cells.get("CCU2C", 0)
flops = cells.get("TRELLIS_FF", 0)
verdict("LUT4" in cells and luts <= lut_budget, f"{luts} LUT4 equivalents, budget {lut_budget}")
verdict("TRELLIS_FF" in cells and flops <= ff_budget, f"{flops} flip-flops, budget {ff_budget}")
verdict(cells.get("DP16KD") == 1, f"one DP16KD (found {cells.get('DP16KD', 0)})")
lutram = sum(cells.get(k, 0) for k in ("TRELLIS_DPR16X4", "DPR16X4C", "TRELLIS_RAMW"))
verdict(lutram == 0, f"no LUT RAM (found {lutram})")

for speed in (8, 7):
    for seed in seeds:
        path = f"{out}/report_g{speed}_s{seed}.json"
        if not os.path.exists(path):
            verdict(False, f"grade {speed} seed {seed}: no report")
            continue
        fmax = json.load(open(path))["fmax"]
        for clock, target in targets.items():
            if clock not in fmax:
                verdict(False, f"grade {speed} seed {seed}: no figure for {clock}")
                continue
            achieved = fmax[clock]["achieved"]
            verdict(achieved >= target, f"grade {speed} seed {seed}: {clock} {achieved:.1f} MHz, target {target}")

print(f"regbus ooc: {passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
EOF
