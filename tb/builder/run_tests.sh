#!/bin/sh
# -----------------------------------------------------------------------------
# run_tests.sh  Event builder testbench runs
# -----------------------------------------------------------------------------
#
# Usage: tb/builder/run_tests.sh [build folder] [rtl folder]
# Runs from the repository root. Exits non-zero when any run fails.

set -u
build=${1:-build/tb_builder}
rtl=${2:-rtl/builder}
events=${EVENTS:-1000}

mkdir -p "$build"
verilator --binary --timing -Wno-fatal -Wno-WIDTH --top-module tb_event_builder \
    -Mdir "$build/obj" "$rtl"/*.v tb/builder/tb_event_builder.sv \
    -CFLAGS -O1 > "$build/verilate.log" 2>&1 || {
    echo "FAIL build, see $build/verilate.log"
    exit 1
}

status=0

# Four-state run after reset
iverilog -g2005 -o "$build/reset.vvp" -s tb_event_builder_reset "$rtl"/*.v \
    tb/builder/tb_event_builder_reset.v > "$build/reset.log" 2>&1 &&
    vvp -n "$build/reset.vvp" >> "$build/reset.log" 2>&1
if grep -q '^PASS' "$build/reset.log"; then
    echo "PASS four-state reset"
else
    echo "FAIL four-state reset, see $build/reset.log"
    status=1
fi

# Ready and valid outputs come from flops, apart from rst
if python3 tb/estimate/port_paths.py "$build/paths" event_builder "$rtl"/*.v --ignore rst --expect 0 \
        > "$build/paths.log" 2>&1; then
    echo "PASS ports"
else
    echo "FAIL ports, see $build/paths.log"
    status=1
fi

for run in normal:1 burst:2 fast:3 throughput:4 merge:5 silence:6 late:7 align:8 reset:9 crc:10 \
           normal:11 burst:12 fast:13 silence:16 late:17 align:18 crc:20 epoch:21 epoch:22; do
    scenario=${run%:*}
    seed=${run#*:}
    log="$build/$scenario-$seed.log"
    timeout 600 "$build/obj/Vtb_event_builder" +scenario="$scenario" +seed="$seed" \
        +events="$events" > "$log" 2>&1
    if [ $? -eq 0 ] && grep -q '^PASS' "$log"; then
        echo "PASS $scenario seed $seed"
    else
        echo "FAIL $scenario seed $seed, see $log"
        status=1
    fi
done

# Alignment loss swept over the merge round
# Steps of four keep the loss in one phase of the round, the phase in which a
# leaving tile is still active in the compare.
sweep_runs=0
sweep_failed=0
for seed in 8 18; do
    for from in $(seq 6000 4 6400); do
        log="$build/sweep-$seed-$from.log"
        sweep_runs=$((sweep_runs + 1))
        if timeout 60 "$build/obj/Vtb_event_builder" +scenario=align +seed="$seed" +events=300 \
                +align_from="$from" > "$log" 2>&1 && grep -q '^PASS' "$log"; then
            rm -f "$log"
        else
            sweep_failed=$((sweep_failed + 1))
        fi
    done
done
if [ $sweep_failed -eq 0 ]; then
    echo "PASS sweep of $sweep_runs alignment losses"
else
    echo "FAIL sweep, $sweep_failed of $sweep_runs alignment losses, see $build/sweep-*.log"
    status=1
fi
exit $status
