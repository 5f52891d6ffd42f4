#!/usr/bin/env bash
# Usage: tb/mdio/run.sh [faults]
# MDIO_RTL names another mdio_master.v to test in place of rtl/mdio_master.v.
# The faults mode plants one fault at a time in a copy of it and counts a fault
# as caught when its run fails.
set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-build}
case $build in /*) ;; *) build=$root/$build ;; esac
out=$build/mdio
rtl=${MDIO_RTL:-rtl/mdio_master.v}

mkdir -p "$out" "$build/results"
cd "$root" || exit 1

fail() {
    echo "$1"
    echo "mdio: 0 passed, 1 failed" | tee "$build/results/mdio.txt"
    exit 1
}

for tool in iverilog vvp timeout; do
    command -v "$tool" > /dev/null || fail "missing tool: $tool"
done
[ -f "$rtl" ] || fail "missing file: $rtl"

compile() {
    iverilog -g2005 -Wall -Wno-timescale -I tb/prims -s tb_mdio -o "$2/sim.vvp" \
        tb/mdio/tb_mdio.v tb/mdio/mdio_phy.v "$1" -y rtl/lib > "$2/compile.log" 2>&1
}

# PHY output delay: at either limit, and drawn for every bit
runs=$(cat <<'RUNS'
delay-0      +delay_min=0,+delay_max=0,+seed=1
delay-300    +delay_min=300,+delay_max=300,+seed=2
delay-random +delay_min=0,+delay_max=300,+seed=3
RUNS
)

# prints pass or the reason the run failed
run_one() {
    local work=$1 name=$2 args=$3
    local plus=()
    IFS=, read -r -a plus <<<"$args"
    timeout 600 vvp -n "$work/sim.vvp" "${plus[@]}" > "$work/$name.log" 2>&1
    local status=$?
    local line
    line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/$name.log" | tail -n 1)
    if [ $status -eq 0 ] && [[ $line =~ ^([0-9]+)\ passed,\ 0\ failed$ ]] && [ "${BASH_REMATCH[1]}" -gt 0 ]; then
        echo pass
    else
        echo "${line:-no result line}, exit $status"
    fi
}

# planted faults: name @ sed expression (extended) @ run that must fail
faults=$(cat <<'FAULTS'
no-half-floor@s/cfg_mdio_half < 8'd25 \? 8'd25 : cfg_mdio_half/cfg_mdio_half/@delay-0
no-lead@s/phase      <= PH_LEAD;/phase      <= PH_LOW; mdio_oe <= 1'b1;/@delay-300
ta1-sampled@s/bit_index == TA_BIT \+ 6'd1/bit_index == TA_BIT/@delay-0
no-count@s/frames  <= frames \+ 16'd1;/frames  <= frames;/@delay-0
late-busy@s/assign mdio_busy       = running;/assign mdio_busy = running \&\& phase != PH_LEAD;/@delay-0
read-shift@s/sts_mdio_read <= shift_in;/sts_mdio_read <= {shift_in[14:0], 1'b0};/@delay-300
write-turnaround@s/2'b10, cfg_mdio_wdata/2'b11, cfg_mdio_wdata/@delay-0
read-opcode@s/\? 2'b10 : 2'b01/? 2'b01 : 2'b10/@delay-0
drive-in-reset@s/mdio_oe       <= 1'b0;/mdio_oe       <= 1'b1;/@delay-0
change-on-rise@s/phy_mdc <= 1'b1;/phy_mdc <= 1'b1; mdio_out <= !mdio_out;/@delay-0
go-after-reset@s/if \(cmd_mdio_go\) begin/if (cmd_mdio_go \&\& tick != 8'd1) begin/@delay-0
FAULTS
)

passed=0
failed=0

if [ "${1:-}" = faults ]; then
    while IFS='@' read -r name expression variant; do
        work=$out/faults/$name
        rm -rf "$work"
        mkdir -p "$work"
        sed -E "$expression" "$rtl" > "$work/mdio_master.v"
        if cmp -s "$rtl" "$work/mdio_master.v"; then
            echo "$name: the expression changed nothing"
            failed=$((failed + 1))
        elif ! compile "$work/mdio_master.v" "$work"; then
            echo "$name: does not build"
            failed=$((failed + 1))
        else
            args=$(awk -v v="$variant" '$1 == v { print $2 }' <<<"$runs")
            verdict=$(run_one "$work" "$variant" "$args")
            if [ "$verdict" = pass ]; then
                echo "$name: missed by $variant"
                failed=$((failed + 1))
            else
                echo "$name: caught by $variant ($verdict)"
                passed=$((passed + 1))
            fi
        fi
    done <<<"$faults"
    echo "mdio faults: $passed passed, $failed failed" | tee "$build/results/mdio_faults.txt"
    [ "$failed" -eq 0 ]
    exit
fi

compile "$rtl" "$out" || { cat "$out/compile.log"; fail "compile failed"; }

while read -r name args; do
    verdict=$(run_one "$out" "$name" "$args")
    if [ "$verdict" = pass ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
    printf '%-14s %s\n' "$name" "$verdict"
done <<<"$runs"

echo "mdio: $passed passed, $failed failed" | tee "$build/results/mdio.txt"
[ "$failed" -eq 0 ]
