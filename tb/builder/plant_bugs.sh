#!/bin/sh
# -----------------------------------------------------------------------------
# plant_bugs.sh  Planted faults that the builder testbench must catch
# -----------------------------------------------------------------------------
#
# Usage: tb/builder/plant_bugs.sh [build folder] [fault names]
# Each fault is applied to a copy of rtl/builder. The script fails when a fault
# does not apply, when its run still passes, or when the run fails without the
# symptom given for the fault. Names after the folder select faults.

set -u
build=${1:-build/tb_builder_bugs}
[ $# -gt 0 ] && shift
selected=" $* "
status=0

plant() {
    name=$1 file=$2 from=$3 to=$4 scenario=$5 symptom=${6:-}
    if [ "$selected" != "  " ] && [ "${selected#* $name }" = "$selected" ]; then
        return
    fi
    copy="$build/$name/rtl"
    rm -rf "$build/$name"
    mkdir -p "$copy"
    cp rtl/builder/*.v "$copy/"
    sed -i "s/$from/$to/" "$copy/$file"
    if cmp -s "rtl/builder/$file" "$copy/$file"; then
        echo "FAIL $name: fault not applied"
        status=1
        return
    fi
    EVENTS=400 tb/builder/run_tests.sh "$build/$name" "$copy" > "$build/$name/runs.log" 2>&1
    if ! grep -q "^FAIL $scenario" "$build/$name/runs.log"; then
        echo "FAIL $name: not caught by $scenario"
        status=1
    elif [ -n "$symptom" ] && ! grep -q "$symptom" "$build/$name"/"$scenario"-*.log; then
        echo "FAIL $name: $scenario failed without '$symptom'"
        status=1
    else
        echo "CAUGHT $name ($scenario)"
    fi
}

plant window_edge    builder_window.v     'since\[5:0\] < window'                'since[5:0] <= window'            normal
plant merge_order    builder_merge.v      'earlier(right\[28:0\], left\[28:0\])'  'earlier(left[28:0], right[28:0])' normal
plant early_rejoin   builder_tile_queue.v 'later *<= .*;'                       'later <= 1'"'"'b1;'              late
plant last_beat      builder_key_lane.v   'last_hit \&\& mask_done'              'mask_done'                       normal
plant unknown_flag   builder_window.v     'pileup   <= held_piled;'            'pileup   <= 1'"'"'bx;'               four-state
plant room_margin    builder_tile_queue.v "!used\\[7\\] \\&\\& used\\[6:1\\] != 6'h3F"  "1'b1"                            fast
plant short_silence  event_builder.v      "DEFAULT_SILENCE = 16'd800"             "DEFAULT_SILENCE = 16'd500"       crc 'dropped 2 times'
plant loss_drain     builder_tile_queue.v 'idle \&\& idle_compared \&\& '         'idle \&\& '                        sweep 'popped an empty head queue'
plant no_return      event_builder.v      "epoch_valid \&\& !epoch_held \&\& epoch_low == 11'h7FF" "1'b0"                 epoch 'released after'
plant slots_kept     builder_key_lane.v   "slots_used <= slots_used - 8'd1;"      "slots_used <= slots_used - 8'd0;" normal 'no progress'
plant room_in_reset  builder_tile_queue.v '!room_rst_next \&\& '                 ''                                reset 'valid during reset'
exit $status
