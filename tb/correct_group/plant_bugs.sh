#!/bin/sh
# -----------------------------------------------------------------------------
# plant_bugs.sh  Planted faults the correction group testbench must catch
# -----------------------------------------------------------------------------
#
# Usage: tb/correct_group/plant_bugs.sh [build folder] [fault names]
# Each fault is applied to a copy of the design, rtl/correct/correct_group.v
# or the file in RTL. The unmodified design runs first with the same seeds,
# because a run that fails without a fault proves nothing about the fault.
# The script fails when that run fails, when a fault does not apply or does
# not build, or when its runs still pass. Names after the folder select
# faults, and JOBS sets how many faults run at once.

set -u
build=${1:-build/tb_correct_group_bugs}
[ $# -gt 0 ] && shift
selected=" $* "
source=${RTL:-rtl/correct/correct_group.v}
jobs=${JOBS:-1}
status=0
names=""
running=0

runs() {
    MODEL_TESTS=0 SEEDS="1 2" FRAMES=200 tb/correct_group/run.sh "$1" "$2" > "$1/runs.log" 2>&1
}

# Baseline
rm -rf "$build/baseline"
mkdir -p "$build/baseline"
runs "$build/baseline" "$source"
if grep -q "^FAIL" "$build/baseline/runs.log"; then
    echo "FAIL baseline: the design without a fault fails, see $build/baseline/runs.log"
    grep -h "^FAIL" "$build/baseline"/seed*.log | head -3
    exit 1
fi
echo "PASS baseline"

judge() {
    name=$1
    runs "$build/$name" "$build/$name/correct_group.v"
    first=$(grep -h "^FAIL [0-9]\|^line " "$build/$name"/seed*.log 2>/dev/null | head -1)
    if grep -q "^FAIL build" "$build/$name/runs.log"; then
        echo "FAIL $name: does not build"
    elif grep -q "^FAIL seed" "$build/$name/runs.log"; then
        echo "CAUGHT $name: $first"
    else
        echo "FAIL $name: not caught"
    fi > "$build/$name/verdict"
}

plant() {
    name=$1 from=$2 to=$3
    if [ "$selected" != "  " ] && [ "${selected#* $name }" = "$selected" ]; then
        return
    fi
    copy="$build/$name/correct_group.v"
    rm -rf "$build/$name"
    mkdir -p "$build/$name"
    names="$names $name"
    sed "s/$from/$to/" "$source" > "$copy"
    if cmp -s "$source" "$copy"; then
        echo "FAIL $name: fault not applied" > "$build/$name/verdict"
        return
    fi
    judge "$name" &
    running=$((running + 1))
    if [ "$running" -ge "$jobs" ]; then
        wait
        running=0
    fi
}

# Pixel path, counters and reads
plant frame_gap       "frame_gap <= 2'd2;"                        "frame_gap <= 2'd0;"
plant rounding        "31'd4;"                                   "31'd0;"
plant column_order    "s3_column  <= {s2_tile, s2_pixel\[1:0\]};"  "s3_column  <= {s2_pixel[1:0], s2_tile};"
plant no_clear        "clear_valid   <= 1'b1;"                    "clear_valid   <= 1'b0;"
plant sequence_gap    "+ ~sequence_last\[word_tile\]"              "- sequence_last[word_tile]"
plant epoch_untimed   "word_data\[15\] || !word_epoch"             "word_data[15]"
plant no_steal        "front_valid \&\& !cfg_rd \&\&"                "front_valid \&\&"
plant no_sweep        "count_zero    <= sweeping;"                "count_zero    <= 1'b0;"
plant word_one        "previous_low <= s4_time\[5:0\];"            "previous_low <= 6'd0;"
plant lane_bytes      "pixel_bytes = 12'b1100_0000_0000;"        "pixel_bytes = 12'b0100_0000_0000;"
plant align_sequence  "if (hit_first \&\& word_tile == n\[1:0\])"  "if (!rx_aligned[n]) sequence_valid[n] <= 1'b0; else if (hit_first \&\& word_tile == n[1:0])"

# Mark stamps, offset jobs and resets
plant capture_race    "(epoch_fall \&\& job_offset)"               "1'b0"
plant hold_fetch      "hold_fetch <= 1'b1;"                       "hold_fetch <= 1'b0;"
plant late_stamp      "mark_time <= head_time\[word_tile\];"      "mark_time <= local_time;"
plant reset_base      "base_valid   <= base_valid_next;"          "base_valid   <= dp_rst ? 4'd0 : base_valid_next;"
plant held_base       "epoch_fall ? offset_held\[m\]"             "epoch_fall ? offset_valid[m]"
plant reset_job       "if (dp_rst \&\& !(job_committed \&\& configured)) begin"  "if (dp_rst) begin"
plant stamp_take      "if (mark_first)$"                          "if (take \&\& word_index == 4'd0) mark_time <= head_time[current]; else if (1'b0)"

# Epochs of O and O0
plant epoch_parity    "offset_epoch\[7 \* job_tile +: 7\] == job_epoch;"  "offset_epoch[7 * job_tile] == job_parity;"
plant epoch_ignored   "job_same_epoch  <= offset_epoch\[7 \* job_tile +: 7\] == job_epoch;"  "job_same_epoch  <= 1'b1;"
plant epoch_base      "(!job_base || !job_base_same)"             "!job_base"
plant old_base_rule   "(!job_base || !job_base_same)"             "(!job_same_epoch || (!job_offset \&\& !job_base))"
plant hit_epoch       " \&\& word_data\[14:8\] == offset_epoch\[7 \* word_tile +: 7\];"  ";"

# Tile phase P, D and S at the loss
plant phase_holdover  "job_phase_write <= epoch_valid \&\& !job_untimed \&\& job_sum_known;"  "job_phase_write <= job_sum_known;"
plant loss_phase      "if (epoch_valid \&\& !settling) begin"      "if (1'b1) begin"
plant holdover_mark   "job_phase_write <= epoch_valid \&\& !job_untimed \&\& job_sum_known;"  "job_phase_write <= epoch_valid \&\& job_sum_known;"
plant phase_spent     "= !sum_restart \&\& (phase_valid\[m\]"      "= !sum_restart \&\& !(base_capture \&\& job_tile == m[1:0]) \&\& (phase_valid[m]"
plant capture_sum     "capture_term <= fall_phase + fall_sum;"     "capture_term <= fall_phase;"
plant capture_epoch   "job_phased ? fall_epoch :"                  "1'b0 ? fall_epoch :"
plant fall_previous   "fall_sum   <= sum_now_known ? sum_now : sum_prev;"  "fall_sum   <= sum_now;"
plant fall_epoch      "fall_epoch <= sum_now_known ? epoch_now : epoch_now - 7'd1;"  "fall_epoch <= epoch_now;"

# Sync sums and the current epoch
plant sum_jump        "sum_now        <= sum_now + sync_jump;"     "sum_now        <= sum_now;"
plant known_ignored   "sum_now_known  <= sum_pulse_known;"         "sum_now_known  <= 1'b1;"
plant sum_class       "(mark_previous \&\& sum_prev_known) ? sum_prev :"  "(mark_previous \&\& sum_prev_known) ? sum_now :"
plant previous_none   "job_sum_known   <= mark_current ? sum_now_known : mark_previous \&\& sum_prev_known;"  "job_sum_known   <= mark_current ? sum_now_known : 1'b0;"
plant sum_taken       "sum_now       <= job_phase_new - job_phase_old;"  "sum_now       <= job_phase_new;"
plant take_settling   "job_learn       <= epoch_valid \&\& !job_untimed \&\& !settling \&\&"  "job_learn       <= epoch_valid \&\& !job_untimed \&\&"
plant no_restart      "= !sum_restart \&\& (phase_valid\[m\]"      "= (phase_valid[m]"
plant no_strobe       "job_strobed <= 1'b1;"                       "job_strobed <= 1'b0;"
plant late_strobe     "job_strobed <= sum_pulse || sum_pulse_last;"  "job_strobed <= sum_pulse;"
plant no_ahead        "(sync_seen || (step_taken \&\& mark_ahead"   "(sync_seen || (1'b0 \&\& mark_ahead"
plant epoch_learn     "epoch_now       <= job_epoch;"              "epoch_now       <= job_epoch + 7'd1;"

wait
for name in $names; do
    cat "$build/$name/verdict"
    grep -q "^CAUGHT" "$build/$name/verdict" || status=1
done
exit $status
