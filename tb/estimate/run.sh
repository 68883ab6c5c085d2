#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh  Estimator, pce and completion lint, tests and planted bugs
# -----------------------------------------------------------------------------
# Usage: tb/estimate/run.sh [BUILD_DIR] [mutants]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$(mkdir -p "${1:-$root/build/estimate}" && cd "${1:-$root/build/estimate}" && pwd)
mode=${2:-}
tables=data/tables
cd "$root"

passed=0
failed=0
result() {
    if [ "$1" = 0 ]; then
        echo "PASS: $2"
        passed=$((passed + 1))
    else
        echo "FAIL: $2"
        failed=$((failed + 1))
    fi
}

for tool in verilator iverilog vvp python3 yosys; do
    command -v $tool > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done
for table in weights crystal_map crystal_gain; do
    [ -f $tables/$table.hex ] || { echo "FAIL: $tables/$table.hex missing"; exit 1; }
done

# -----------------------------------------------------------------------------
# Lint
# -----------------------------------------------------------------------------
for top in estimator pce completion; do
    verilator --lint-only -Wall --top-module $top rtl/estimate/*.v > "$build/lint_$top.log" 2>&1
    code=$?
    [ $code = 0 ] || cat "$build/lint_$top.log"
    result $code "lint $top"
done

# -----------------------------------------------------------------------------
# Vectors
# -----------------------------------------------------------------------------
vectors() {
    local script=$1 name=$2
    shift 2
    python3 tb/estimate/$script --out "$build/vectors/$name" --tables $tables "$@" \
        > "$build/vectors_$name.log" 2>&1
    local code=$?
    [ $code = 0 ] || cat "$build/vectors_$name.log"
    result $code "vectors $name"
}

vectors lane_vectors.py random    --seed 1 --events 400 --require-cases --check-model
vectors lane_vectors.py narrow    --seed 2 --events 300 --gate-m 2 --gate-d 64 --check-model
vectors lane_vectors.py wide      --seed 3 --events 300 --gate-m 8 --gate-d 2000 --weight-writes 0
vectors lane_vectors.py before    --seed 4 --events 300 --gate-m 5 --gate-d 100 --weight-writes 0
vectors lane_vectors.py after     --seed 5 --events 100 --weight-writes 0 --defaults
vectors lane_vectors.py full      --seed 11 --events 200 --keys 64 --weight-writes 0
vectors pce_vectors.py  events    --seed 6 --events 1500 --check-model
vectors pce_vectors.py  window    --seed 7 --events 1000 --low 100 --high 900 --check-model
vectors pce_vectors.py  early     --seed 8 --events 500 --low 100 --high 600 --table-writes 0
vectors pce_vectors.py  late      --seed 9 --events 300 --table-writes 0
vectors chain_vectors.py chain    --seed 10 --events 1500
vectors lane_vectors.py start     --seed 12 --events 64 --weight-writes 0 --defaults --check-model

# -----------------------------------------------------------------------------
# Testbenches
# -----------------------------------------------------------------------------
compile() {
    local rtl=$1 top=$2 out=$3
    shift 3
    local table_option=-GTABLE_DIR="\"$tables\""
    [ $top != fifo_tb ] || table_option=
    rm -rf "$out"
    verilator --binary -j 2 --timing -Wno-fatal -Mdir "$out" --top-module $top \
        $table_option "$@" tb/estimate/$top.sv "$rtl"/*.v -o sim > "$out.log" 2>&1
}

simulate() {
    local binary=$1 log=$2
    shift 2
    timeout 600 "$binary" "$@" > "$log" 2>&1
    grep -q "^PASS" "$log" && ! grep -q "^FAIL" "$log" && ! grep -q "%Warning" "$log"
}

suite() {
    local rtl=$1 tag=$2
    local lanes=$build/$tag/estimator pces=$build/$tag/pce_completion
    local v=$build/vectors
    mkdir -p "$build/$tag"
    # Every ready and valid output must come from flops, apart from rst
    for top in completion pce estimator; do
        python3 tb/estimate/port_paths.py "$build/$tag/paths" $top "$rtl"/*.v --ignore rst --expect 0 \
            > "$build/$tag/paths_$top.log" 2>&1
        result $? "$tag $top ports without combinational paths"
    done
    iverilog -g2005 -o "$build/$tag/reset_x.vvp" -s reset_x_tb tb/estimate/reset_x_tb.v "$rtl"/*.v \
        > "$build/$tag/reset_x_compile.log" 2>&1 \
        && simulate vvp "$build/$tag/reset_x.log" -n "$build/$tag/reset_x.vvp"
    result $? "$tag four-state outputs after reset"
    if compile "$rtl" fifo_tb "$build/$tag/fifo"; then
        simulate "$build/$tag/fifo/sim" "$build/$tag/fifo.log"; result $? "$tag input FIFO order and room"
    else
        result 1 "$tag compile fifo_tb"
    fi
    if compile "$rtl" estimator_tb "$lanes"; then
        simulate "$lanes/sim" "$lanes-random.log" +vectors=$v/random +stall=0;  result $? "$tag lanes random, no stall"
        simulate "$lanes/sim" "$lanes-stall.log"  +vectors=$v/random +stall=35 +seed=3; result $? "$tag lanes random, stalls"
        simulate "$lanes/sim" "$lanes-narrow.log" +vectors=$v/narrow +stall=50 +seed=4; result $? "$tag lanes M 2 D 64"
        simulate "$lanes/sim" "$lanes-wide.log"   +vectors=$v/wide   +stall=10 +seed=5; result $? "$tag lanes M 8 D 2000"
        simulate "$lanes/sim" "$lanes-reset.log"  +vectors=$v/before +after=$v/after +reset_at=2500 +stall=20
        result $? "$tag lanes reset in traffic"
        # 200 events of 64 keys per lane within the budget of 72 cycles each
        simulate "$lanes/sim" "$lanes-rate.log"   +vectors=$v/full +stall=0 +max_cycles=14400
        result $? "$tag lanes 64 keys per event at 72 cycles"
    else
        result 1 "$tag compile estimator_tb"
    fi
    # Every flop starts at a random value and no host write is made, so every
    # result must come from the weights of the file. A start value that
    # matters shows in about half of the seeds, so sixteen are run.
    if compile "$rtl" estimator_tb "$lanes-start" --x-assign unique --x-initial unique; then
        for seed in $(seq 1 16); do
            simulate "$lanes-start/sim" "$lanes-start-$seed.log" +vectors=$v/start +stall=0 \
                +verilator+rand+reset+2 +verilator+seed+$seed
            result $? "$tag lanes from a random start, seed $seed"
        done
    else
        result 1 "$tag compile estimator_tb with random start values"
    fi
    if compile "$rtl" pce_completion_tb "$pces"; then
        simulate "$pces/sim" "$pces-events.log" +vectors=$v/events +stall=0;  result $? "$tag pce events, no stall"
        simulate "$pces/sim" "$pces-stall.log"  +vectors=$v/events +stall=60 +seed=6; result $? "$tag pce events, stalls"
        simulate "$pces/sim" "$pces-window.log" +vectors=$v/window +stall=25 +seed=7; result $? "$tag pce window 100 to 900"
        simulate "$pces/sim" "$pces-reset.log"  +vectors=$v/early +after=$v/late +reset_at=2000 +stall=30
        result $? "$tag pce reset in traffic"
    else
        result 1 "$tag compile pce_completion_tb"
    fi
    if compile "$rtl" chain_tb "$build/$tag/chain"; then
        simulate "$build/$tag/chain/sim" "$build/$tag/chain.log" +vectors=$v/chain +stall=30 +seed=8
        result $? "$tag lanes, pce and completion joined"
    else
        result 1 "$tag compile chain_tb"
    fi
}

suite rtl/estimate rtl

# -----------------------------------------------------------------------------
# Planted bugs
# -----------------------------------------------------------------------------
# Every mutant must make the suite fail. The first field names the file, the
# second is a sed expression that must change it.
mutants=(
    "estimator_lane.v|s/pass_valid  <= diff_valid \&\& diff <= event_d;/pass_valid  <= diff_valid \&\& diff < event_d;/"
    "estimator_lane.v|s/rounded = sum_1 + 38'sd32768;/rounded = sum_1 + 38'sd16384;/"
    "estimator_lane.v|s/count_base != 6'd32/count_base != 6'd31/"
    "estimator_lane.v|s/: !group_append\[i \/ 8\];/: 1'b1;/"
    "estimator_lane.v|s/(event_empty || rounded\[37\])/(rounded[37])/"
    "estimator_lane.v|s/18\] <= weight_data;/18] <= weight_read;/"
    "estimator.v|s/DEFAULT_M = 4'd3;/DEFAULT_M = 4'd4;/"
    "estimator.v|s/pending      <= strobe | (pending/pending      <= strobe \& (pending/"
    "estimator.v|s/count_valid\[sweep\] ? count_memory/count_valid[swept_word] ? count_memory/"
    "estimate_fifo.v|s/(stored\[0\] \&\& !issue)/stored[0]/"
    "estimate_fifo.v|s/credits       <= 3'd4;/credits       <= 3'd2;/"
    "estimate_fifo.v|s/3'b110:  room_next = below_3;/3'b110:  room_next = below_2;/"
    "pce.v|s/quo_x + 7'd4;/quo_x + 7'd3;/"
    "pce.v|s/out_bin  <= energy\[9:7\];/out_bin  <= energy[8:6];/"
    "completion.v|s/event_untimed, 1'b0, event_pileup/event_pileup, 1'b0, event_untimed/"
    "completion.v|s/lane <= 2'd0;/lane <= lane;/"
    "completion.v|s/single_data <= spare_valid ? spare_data : joined;/single_data <= joined;/"
    "completion.v|s/assign res_ready = ~held_valid/assign res_ready = ~(held_valid \& res_valid)/"
    "pce.v|s/assign info_valid = info_pending;/assign info_valid = info_pending \&\& !info_ready;/"
    "estimator_lane.v|s/shift = |stage_valid\[2:0\];/shift = |stage_valid[1:0];/"
    "estimator_lane.v|s/if (stage_valid\[4\])/if (stage_valid[5])/"
    "pce.v|s/energy_held <= look_energy;/energy_held <= div_energy;/"
    "estimator.v|s/reg          weight_wr = 1'b0;/reg          weight_wr;/"
)

# Equivalent mutant, kept out of the list: joining on
# (!event_inside || !single_valid || single_ready) instead of the spare entry.
# The spare then never fills, because it fills only on a join while the
# single register is held, so the unit behaves as before.
#
# Equivalent mutant, kept out of the list: a weight fetch that starts while
# the sum still shifts the weight bank (no !sum_busy in fetch_start). The
# first write of a fetch comes four cycles after the sum starts, one cycle
# after the last shift.

if [ "$mode" = mutants ]; then
    number=0
    for entry in "${mutants[@]}"; do
        number=$((number + 1))
        file=${entry%%|*}
        expression=${entry#*|}
        copy=$build/mutant$number/rtl
        rm -rf "$copy" && mkdir -p "$copy" && cp rtl/estimate/*.v "$copy/"
        sed -i "$expression" "$copy/$file"
        if cmp -s "rtl/estimate/$file" "$copy/$file"; then
            result 1 "mutant $number did not apply to $file"
            continue
        fi
        counts="$passed $failed"
        suite "$copy" mutant$number > "$build/mutant$number.log" 2>&1
        read -r passed failed <<< "$counts"
        if grep -q "^FAIL" "$build/mutant$number.log"; then
            result 0 "mutant $number ($file) caught by $(grep -c '^FAIL' "$build/mutant$number.log") checks"
        else
            result 1 "mutant $number ($file) not caught"
        fi
    done

    # The model comparison itself must notice a wrong reference
    sed 's/(acc + 2\*\*15) >> 16/(acc + 2**14) >> 16/' tb/estimate/lane_vectors.py > "$build/lane_vectors_wrong.py"
    cmp -s tb/estimate/lane_vectors.py "$build/lane_vectors_wrong.py" && result 1 "reference mutant did not apply"
    if python3 "$build/lane_vectors_wrong.py" --out "$build/vectors/wrong" --tables $tables \
            --seed 1 --events 100 --check-model > "$build/reference_mutant.log" 2>&1; then
        result 1 "reference mutant not caught by the model comparison"
    else
        result 0 "reference mutant caught by the model comparison"
    fi
fi

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
