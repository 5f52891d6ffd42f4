#!/usr/bin/env bash
# Usage: tb/capture/run.sh [icarus|verilator|both] [name-filter]
#        tb/capture/run.sh faults
# Runs the capture, crossing and playback testbench in its variants. The
# faults mode builds copies of the RTL with one fault planted in each and
# counts a fault as caught when its run fails.
set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-build}
case $build in /*) ;; *) build=$root/$build ;; esac
out=$build/capture
mode=${1:-verilator}
filter=${2:-}
jobs=${JOBS:-$(nproc)}
limit=${TEST_TIMEOUT:-900}

mkdir -p "$out" "$build/results"
cd "$root" || exit 1

for tool in iverilog vvp verilator timeout sed python3; do
    if ! command -v "$tool" > /dev/null; then
        echo "missing tool: $tool"
        echo "capture: 0 passed, 1 failed"
        exit 1
    fi
done

# one line a run: variant name, plusargs
runs=$(cat <<'EOF'
pll-start0          +test=pll,+CLKDIVF_START=0
pll-start1          +test=pll,+CLKDIVF_START=1
pll-random          +test=pll,+CLKDIVF_START_RANDOM=3
latency-start0      +test=latency,+CLKDIVF_START=0
latency-start1      +test=latency,+CLKDIVF_START=1
latency-random      +test=latency,+CLKDIVF_START_RANDOM=5
latency-phase33     +test=latency,+CLKDIVF_START_RANDOM=11,+adc_offset=3.3
latency-phase61     +test=latency,+CLKDIVF_START_RANDOM=7,+adc_offset=6.1
latency-phase89     +test=latency,+CLKDIVF_START_RANDOM=3,+adc_offset=8.9
latency-trim40      +test=latency,+CLKDIVF_START_RANDOM=3,+adc_offset=8.9,+trim=40
trim-low            +test=trim,+CLKDIVF_START_RANDOM=5,+adc_offset=1.7
trim-high           +test=trim,+CLKDIVF_START_RANDOM=9,+adc_offset=6.1
latency-dco         +test=latency,+CLKDIVF_START_RANDOM=9,+adc_dco=2.1,+adc_offset=1.7
skew-late           +test=skew,+adc_skew3=2.5
skew-reference      +test=skew,+adc_skew0=2.5,+adc_skew4=1.0
skew-spread         +test=skew,+adc_skew1=0.9,+adc_skew2=1.7,+adc_skew5=2.4,+CLKDIVF_START=1
skew-delayf         +test=skew,+adc_skew2=2.0,+skew_delay=40
skew-refused        +test=skew,+adc_skew4=5.0,+bad_lane=4
drift-slow          +test=drift,+ppm=400
drift-fast          +test=drift,+ppm=-400,+adc_offset=6.1
playback-start0     +test=playback,+CLKDIVF_START=0
playback-start1     +test=playback,+CLKDIVF_START=1
EOF
)

# planted faults: name @ file @ sed expression (extended) @ variant that must fail
faults=$(cat <<'EOF'
sram-divider@clock_gen.v@s/CLKOS2_DIV\(6\)/CLKOS2_DIV(5)/@pll-start0
no-sys-slip@clock_gen.v@s/div_alignwd     <= 1'b1;/div_alignwd     <= 1'b0;/@pll-random
no-adc-div-slip@adc_capture.v@s/div_alignwd  <= 1'b1;/div_alignwd  <= 1'b0;/@latency-random
lane-slip-count@adc_capture.v@s/\(2'd0 - boundary_now/(2'd1 - boundary_now/@skew-late
fall-compensation@sample_crossing.v@s/\+ \{4'd0, before_half\}/+ 5'd0/@latency-phase33
trim-sign@sample_crossing.v@s/sts_cap_phase - cfg_cap_trim/sts_cap_phase + cfg_cap_trim/@trim-low
trim-direction@sample_crossing.v@s/sts_cap_phase < cfg_cap_trim/sts_cap_phase > cfg_cap_trim/@trim-high
aligned-after-reset@adc_capture.v@s/cap_aligned   <= 1'b0;/cap_aligned   <= 1'b1;/@latency-start0
trim-ignored@sample_crossing.v@s/sts_cap_phase < cfg_cap_trim/1'b0/@latency-trim40
no-distance-check@sample_crossing.v@s/distance_ok <= distance_old >= distance_low/distance_ok <= 1'b1 || distance_old >= distance_low/@drift-slow
tx-rounding@dac_playback.v@s/25'sd8;/25'sd7;/@playback-start0
tx-lane-order@dac_playback.v@s/D0\(lane_bits\[23 - 4/D0(lane_bits[22 - 4/@playback-start0
EOF
)

# compile one source tree for one simulator
compile() {
    local sim=$1 rtl=$2 work=$3
    mkdir -p "$work"
    local sources=(tb/capture/tb_capture.v tb/capture/adc_serializer.v tb/capture/dac_receiver.v
                   -y "$rtl" -y rtl/lib -y sim/primitives)
    if [ "$sim" = icarus ]; then
        iverilog -g2005 -Wall -Wno-timescale -Wno-implicit-dimensions -Wno-sensitivity-entire-array \
            -I tb/prims -I "$rtl" -s tb_capture -o "$work/sim.vvp" "${sources[@]}" > "$work/compile.log" 2>&1
    else
        verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
            -Itb/prims -I"$rtl" --top-module tb_capture -Mdir "$work/obj" -o sim "${sources[@]}" \
            > "$work/compile.log" 2>&1
    fi
}

# run one variant; prints pass or the reason it failed
run_one() {
    local sim=$1 work=$2 name=$3 args=$4
    local plus=()
    IFS=, read -r -a plus <<<"$args"
    local log=$work/$name.log
    if [ "$sim" = icarus ]; then
        timeout "$limit" vvp -n "$work/sim.vvp" "${plus[@]}" > "$log" 2>&1
    else
        timeout "$limit" "$work/obj/sim" "${plus[@]}" > "$log" 2>&1
    fi
    local status=$?
    local line
    line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
    if [ $status -eq 124 ]; then
        echo "timed out"
    elif [ -z "$line" ]; then
        echo "no result line (exit $status)"
    elif [[ $line =~ ^([0-9]+)\ passed,\ 0\ failed$ ]] && [ "${BASH_REMATCH[1]}" -gt 0 ] && [ $status -eq 0 ]; then
        echo pass
    else
        echo "$line, exit $status"
    fi
}
export -f run_one
export limit

passed=0
failed=0

if [ "$mode" = faults ]; then
    while IFS='@' read -r name file expression variant; do
        [ -z "$name" ] && continue
        tree=$out/faults/$name
        rm -rf "$tree"
        mkdir -p "$tree/rtl"
        cp rtl/*.v rtl/*.vh "$tree/rtl/"
        sed -i -E "$expression" "$tree/rtl/$file"
        if cmp -s "rtl/$file" "$tree/rtl/$file"; then
            echo "$name: the expression changed nothing"
            failed=$((failed + 1))
            continue
        fi
        if ! compile verilator "$tree/rtl" "$tree/sim"; then
            echo "$name: does not build"
            failed=$((failed + 1))
            continue
        fi
        args=$(awk -v v="$variant" '$1 == v { print $2 }' <<<"$runs")
        verdict=$(run_one verilator "$tree/sim" "$variant" "$args")
        if [ "$verdict" = pass ]; then
            echo "$name: missed by $variant"
            failed=$((failed + 1))
        else
            echo "$name: caught by $variant ($verdict)"
            passed=$((passed + 1))
        fi
    done <<<"$faults"
    echo "capture faults: $passed passed, $failed failed" | tee "$build/results/capture_faults.txt"
    [ "$failed" -eq 0 ]
    exit
fi

case $mode in
    both) sims="icarus verilator" ;;
    icarus|verilator) sims=$mode ;;
    *) echo "unknown mode $mode"; echo "capture: 0 passed, 1 failed"; exit 1 ;;
esac

if [ -n "$filter" ]; then
    runs=$(grep -E -- "$filter" <<<"$runs" || true)
fi
if [ -z "$runs" ]; then
    echo "no variant matches '$filter'"
    echo "capture: 0 passed, 1 failed" | tee "$build/results/capture.txt"
    exit 1
fi

# divider plan of the PLLs against the device limits
if python3 tb/capture/check_pll.py rtl/clock_gen.v > "$out/check_pll.log" 2>&1; then
    printf '%-10s %-20s %s\n' python pll-dividers pass
    passed=$((passed + 1))
else
    printf '%-10s %-20s %s\n' python pll-dividers "$(tail -n 1 "$out/check_pll.log")"
    failed=$((failed + 1))
fi

for sim in $sims; do
    work=$out/$sim
    rm -rf "$work"
    if ! compile "$sim" rtl "$work"; then
        echo "$sim: compile failed, see $work/compile.log"
        failed=$((failed + $(wc -l <<<"$runs")))
        continue
    fi
    export sim work
    echo "$runs" | xargs -P "$jobs" -L 1 bash -c \
        'run_one "$sim" "$work" "$0" "$1" > "$work/$0.verdict"; printf "%-10s %-20s %s\n" "$sim" "$0" "$(cat "$work/$0.verdict")"'
    while read -r name args; do
        if [ "$(cat "$work/$name.verdict" 2>/dev/null)" = pass ]; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
        fi
    done <<<"$runs"
done

echo "capture: $passed passed, $failed failed" | tee "$build/results/capture.txt"
[ "$failed" -eq 0 ]
