#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# ooc.sh  Out-of-context place and route of one correction group
# -----------------------------------------------------------------------------
# Usage: runs/ooc-correct/ooc.sh BUILD_DIR [SEED...]
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$1
shift
seeds=${*:-1}
mkdir -p "$build"
cd "$root"

yosys -q -l "$build/correct_group.synth.log" -p "
    read_verilog rtl/correct/correct_group.v
    chparam -set FIRST_TILE 4 correct_group
    synth_ecp5 -nowidelut -top correct_group -json $build/correct_group.json
    stat"
python3 scripts/flow/control_sets.py "$build/correct_group.json" > "$build/control_sets.txt"

# Seeds run two at a time
for seed in $seeds; do
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
        --freq 166 --seed "$seed" --json "$build/correct_group.json" \
        --report "$build/correct_group.s$seed.report.json" > "$build/correct_group.s$seed.log" 2>&1 &
    [ $(jobs -r | wc -l) -lt 2 ] || wait -n || true
done
wait
# A seed fails when it does not finish or misses 166 MHz after routing
status=0
for seed in $seeds; do
    log="$build/correct_group.s$seed.log"
    result=$(grep "Max frequency" "$log" | tail -1 | sed 's/.*: //')
    echo "seed $seed: ${result:-no result}"
    grep -q "Program finished normally" "$log" && echo "$result" | grep -q PASS || status=1
done
grep "TRELLIS_COMB:\|TRELLIS_FF:\|TRELLIS_RAMW:\|DP16KD:\|MULT18X18D:" "$build/correct_group.s${seeds%% *}.log" | head -5
exit $status
