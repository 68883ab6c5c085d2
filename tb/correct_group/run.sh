#!/bin/sh
# -----------------------------------------------------------------------------
# run.sh  Correction group testbench runs
# -----------------------------------------------------------------------------
#
# Usage: tb/correct_group/run.sh [build folder] [rtl file]
# Runs from the repository root. Exits non-zero when any run fails.
# HOLDOVER_MS=2200 runs the marks-only holdover run on seed 1 instead, and
# MODEL_TESTS=0 leaves out the model's worked cases.

set -u
build=${1:-build/tb_correct_group}
rtl=${2:-rtl/correct/correct_group.v}
frames=${FRAMES:-300}

mkdir -p "$build"
# The stimulus is one coroutine that the C++ compiler cannot split: -O1 took
# 575 s to compile it and -O0 takes 48 s, for a run of 5 s instead of 1 s.
verilator --binary --timing -Wno-fatal -Wno-WIDTH --top-module tb_correct_group \
    -Mdir "$build/obj" "$rtl" tb/correct_group/tb_correct_group.sv \
    --output-split-cfuncs 0 -CFLAGS -O0 > "$build/verilate.log" 2>&1 || {
    echo "FAIL build, see $build/verilate.log"
    exit 1
}

if [ -n "${HOLDOVER_MS:-}" ]; then
    log="$build/holdover.log"
    timeout 3600 "$build/obj/Vtb_correct_group" +seed=1 +holdover_ms="$HOLDOVER_MS" > "$log" 2>&1
    if [ $? -eq 0 ] && grep -q '^PASS' "$log"; then
        echo "PASS holdover: $(grep -h '^holdover' "$log" | tr '\n' ' ')"
        exit 0
    fi
    echo "FAIL holdover, see $log"
    exit 1
fi

# Worked cases of the model's rules, then every seed, which also checks the
# holdover offsets of its trace against the model
status=0
if [ "${MODEL_TESTS:-1}" = 1 ]; then
    if python3 -m pytest -q tb/correct_group/test_model.py > "$build/model_tests.log" 2>&1; then
        echo "PASS model tests: $(tail -1 "$build/model_tests.log")"
    else
        echo "FAIL model tests, see $build/model_tests.log"
        status=1
    fi
fi

for seed in ${SEEDS:-1 2 3 4}; do
    log="$build/seed$seed.log"
    trace="$build/seed$seed.trace"
    rm -f "$trace"
    timeout 900 "$build/obj/Vtb_correct_group" +seed="$seed" +frames="$frames" +trace="$trace" > "$log" 2>&1
    if [ $? -eq 0 ] && grep -q '^PASS' "$log"; then
        if python3 tb/correct_group/check_model.py "$trace" >> "$log" 2>&1; then
            echo "PASS seed $seed: $(grep -h '^throughput' "$log"), $(grep -h '^model check' "$log")"
        else
            echo "FAIL seed $seed, model check, see $log"
            status=1
        fi
    else
        echo "FAIL seed $seed, see $log"
        status=1
    fi
done
exit $status
