#!/bin/sh
# -----------------------------------------------------------------------------
# plant_bugs.sh  Planted faults the correction group testbench must catch
# -----------------------------------------------------------------------------
#
# Usage: tb/correct_group/plant_bugs.sh [build folder]
# Each fault is applied to a copy of correct_group.v. The script fails when a
# fault does not apply or when every run still passes.

set -u
build=${1:-build/tb_correct_group_bugs}
source=rtl/correct/correct_group.v
status=0

plant() {
    name=$1 from=$2 to=$3
    copy="$build/$name/correct_group.v"
    rm -rf "$build/$name"
    mkdir -p "$build/$name"
    sed "s/$from/$to/" "$source" > "$copy"
    if cmp -s "$source" "$copy"; then
        echo "FAIL $name: fault not applied"
        status=1
        return
    fi
    MODEL_TESTS=0 SEEDS="1 2" FRAMES=200 tb/correct_group/run.sh "$build/$name" "$copy" > "$build/$name/runs.log" 2>&1
    if grep -q "^FAIL build" "$build/$name/runs.log"; then
        echo "FAIL $name: does not build"
        status=1
    elif grep -q "^FAIL seed" "$build/$name/runs.log"; then
        echo "CAUGHT $name"
    else
        echo "FAIL $name: not caught"
        status=1
    fi
}

plant frame_gap      "frame_gap <= 2'd2;"                        "frame_gap <= 2'd0;"
plant rounding       "31'd4;"                                   "31'd0;"
plant column_order   "s3_column  <= {s2_tile, s2_pixel\[1:0\]};"  "s3_column  <= {s2_pixel[1:0], s2_tile};"
plant capture_race   "(epoch_fall \&\& job_offset)"               "1'b0"
plant no_clear       "clear_valid   <= 1'b1;"                    "clear_valid   <= 1'b0;"
plant sequence_gap   "+ ~sequence_last\[word_tile\]"              "- sequence_last[word_tile]"
plant epoch_untimed  "word_data\[15\] || !word_epoch"             "word_data[15]"
plant no_steal       "front_valid \&\& !cfg_rd \&\&"                "front_valid \&\&"
plant no_sweep       "count_zero    <= sweeping;"                "count_zero    <= 1'b0;"
plant hold_fetch     "hold_fetch <= 1'b1;"                       "hold_fetch <= 1'b0;"
plant word_one       "previous_low <= s4_time\[5:0\];"            "previous_low <= 6'd0;"
plant lane_bytes     "pixel_bytes = 12'b1100_0000_0000;"        "pixel_bytes = 12'b0100_0000_0000;"
plant late_stamp     "mark_time <= head_time\[word_tile\];"      "mark_time <= local_time;"
plant align_sequence "if (hit_first \&\& word_tile == n\[1:0\])"  "if (!rx_aligned[n]) sequence_valid[n] <= 1'b0; else if (hit_first \&\& word_tile == n[1:0])"
plant reset_base     "base_valid   <= base_valid_next;"          "base_valid   <= dp_rst ? 4'd0 : base_valid_next;"
plant held_base      "epoch_fall ? offset_held\[m\]"             "epoch_fall ? offset_valid[m]"
plant reset_job      "if (dp_rst \&\& !(job_committed \&\& configured)) begin"  "if (dp_rst) begin"
plant stamp_take     "if (mark_first)$"                          "if (take \&\& word_index == 4'd0) mark_time <= head_time[current]; else if (1'b0)"
plant epoch_parity   "offset_epoch\[7 \* job_tile +: 7\] == job_epoch;"  "offset_epoch[7 * job_tile] == job_parity;"
plant epoch_ignored  "job_same_epoch <= offset_epoch\[7 \* job_tile +: 7\] == job_epoch;"  "job_same_epoch <= 1'b1;"
plant epoch_base     "(!job_same_epoch || (!job_offset \&\& !job_base))"  "(!job_offset \&\& !job_base)"
plant hit_epoch      " \&\& word_data\[14:8\] == offset_epoch\[7 \* word_tile +: 7\];"  ";"
exit $status
