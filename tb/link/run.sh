#!/bin/bash
# -----------------------------------------------------------------------------
# run.sh  Receiver testbench over tile clock offsets, jitter and skew
# -----------------------------------------------------------------------------
# Run from the repository root. Icarus is used because the primitive models
# rely on transport delays. The decoder is first checked symbol by symbol
# against the model (check_decode.py).
#   tb/link/run.sh [build folder]            every case
#   tb/link/run.sh --plants [build folder]   every planted fault must fail
set -e
plants_only=0
if [ "${1:-}" = "--plants" ]; then
    plants_only=1
    shift
fi
out=${1:-build/tb_link}
mkdir -p "$out"

# name ppm jitter_ps skew_ps seed
cases="slow100 100 40 3000 1
fast100 -100 40 -3000 2
slow200 200 60 0 3
fast200 -200 60 20000 4
slow200skew 200 100 -22000 12
fast200skew -200 100 12000 19
jitter150 50 150 7000 5
jitter200 -150 200 -10000 15"

# build and run one case on the RTL in a folder
run_case() {
    local rtl=$1 dir=$2 name=$3 ppm=$4 jitter=$5 skew=$6 seed=$7
    iverilog -g2012 -o "$dir/$name.vvp" -s tb_tile_rx \
        -P tb_tile_rx.PPM="$ppm" -P tb_tile_rx.JITTER="$jitter" \
        -P tb_tile_rx.SKEW="$skew" -P tb_tile_rx.SEED="$seed" \
        tb/link/tb_tile_rx.sv tb/primitives/DELAYF.v tb/primitives/IDDRX2F.v "$rtl"/*.v rtl/common/async_fifo.v &&
    vvp -n "$dir/$name.vvp" > "$dir/$name.log" 2>&1 &&
    grep -q "tile_rx: [0-9]* passed, 0 failed" "$dir/$name.log"
}

# -----------------------------------------------------------------------------
# Planted faults: name, file, sed script
# -----------------------------------------------------------------------------
plants() {
cat <<'PLANTS'
counts_kept_at_snapshot|link_event_count.v|s/^            {frames, marks, crcs, codes, cuts, fulls, retrains, slips} <= 36'd0;/            {frames, marks, crcs, codes, cuts, fulls, retrains, slips} <= {frames_next, marks_next, crcs_next, codes_next, cuts_next, fulls_next, retrains_next, slips_next};/
snapshot_never_taken|link_counters.v|s/^                        events_take\[tile_a\] <= 1'b1;/                        events_take[tile_a] <= 1'b0;/
slips_not_signed|link_counters.v|s/^            default: tile_value = {{4{tile_counts\[35\]}}, tile_counts\[35:32\]};/            default: tile_value = {4'd0, tile_counts[35:32]};/
no_first_pass|link_counters.v|s/^                kill_a  <= first_pass;/                kill_a  <= 1'b0;/
read_before_first_pass|link_counters.v|s/^    wire host_valid = host_read \&\& ({1'b0, host_index} < zeroed);/    wire host_valid = host_read;/
lane1_lost_at_meeting|link_decode.v|s/^            spare_valid <= lane1_valid \&\& lane0_valid;/            spare_valid <= 1'b0;/
mark_end_word_lost|link_frame.v|s/^    wire next_word     = (index\[1:0\] == 2'd2) \&\& (next_data || is_mark);/    wire next_word     = (index[1:0] == 2'd2) \&\& next_data;/
reset_copy_stuck|tile_rx.v|s/^        link_rst_local <= link_rst_relay;/        link_rst_local <= 1'b0;/
crc_verdict_skipped|link_frame.v|s/^            judge       <= finish;/            judge       <= 1'b0;/
held_not_rotated|link_lane.v|s/^            held          <= held_next;/            held          <= held;/
disparity_kept_after_error|link_decode.v|s/^                    known\[lane\]     <= !wrong_here \&\& s2_keeps_known;/                    known[lane]     <= 1'b1;/
unknown_disparity_unchecked|link_decode.v|s/^                                   (s2_wrong_positive \&\& s2_wrong_negative);/                                   1'b0;/
comma_after_error_counted|link_decode.v|s/^        out_error   <= code_wrong || (s2_misplaced \&\& !s2_after_error);/        out_error   <= code_wrong || s2_misplaced;/
disparity_of_other_lane|link_decode.v|s/^        s2_certain        <= known\[s1_lane\];/        s2_certain        <= known[!s1_lane];/
stopped_reset_missed|tile_rx.v|s/^        link_rst_in_dp <= {link_rst_in_dp\[0\], link_rst};/        link_rst_in_dp <= {link_rst_in_dp[0], 1'b0};/
aligned_kept_while_stopped|tile_rx.v|s/^        aligned_dp  <= status_sync\[0\] \&\& !read_rst;/        aligned_dp  <= status_sync[0];/
read_frozen_in_flush|tile_rx.v|s/^        .rd_freeze  (1'b0),/        .rd_freeze  (flush_wanted),/
read_reset_late|tile_rx.v|s/^    wire read_hold_next = stretching_next || (flush_wanted_next \&\& !mid_frame_next);/    wire read_hold_next = stretching_next || (flush_wanted \&\& !mid_frame);/
frame_cut_in_flush|tile_rx.v|s/^    wire read_hold_next = stretching_next || (flush_wanted_next \&\& !mid_frame_next);/    wire read_hold_next = stretching_next || flush_wanted_next;/
valid_in_flush|tile_rx.v|s/^    assign fifo_valid = fifo_valid_raw \&\& !valid_hold;/    assign fifo_valid = fifo_valid_raw \&\& !dp_reset_long;/
valid_gate_late|tile_rx.v|s/^        valid_hold <= read_hold_next || dp_rst_next;/        valid_hold <= read_hold || dp_rst_next;/
valid_open_in_reset|tile_rx.v|s/^        valid_hold <= read_hold_next || dp_rst_next;/        valid_hold <= read_hold_next;/
PLANTS
}

failed=0

if [ "$plants_only" = 1 ]; then
    for name in $(plants | cut -d'|' -f1); do
        file=$(plants | grep "^$name|" | cut -d'|' -f2)
        dir="$out/plant_$name"
        rm -rf "$dir"
        mkdir -p "$dir/rtl"
        cp rtl/link/*.v "$dir/rtl/"
        plants | grep "^$name|" | cut -d'|' -f3- > "$dir/fault.sed"
        sed -i -f "$dir/fault.sed" "$dir/rtl/$file"
        if cmp -s "rtl/link/$file" "$dir/rtl/$file"; then
            echo "FAIL $name: sed script no longer matches $file"
            failed=$((failed + 1))
        elif ! python3 tb/link/check_decode.py --rtl "$dir/rtl" --build "$dir/decode" > "$dir/decode.log" 2>&1; then
            if grep -q "did not build" "$dir/decode.log"; then
                echo "FAIL $name: did not build"
                failed=$((failed + 1))
            else
                echo "pass $name: caught ($(grep -m 1 'FAIL' "$dir/decode.log"))"
            fi
        elif run_case "$dir/rtl" "$dir" slow100 100 40 3000 1; then
            echo "FAIL $name: not caught"
            failed=$((failed + 1))
        elif [ ! -s "$dir/slow100.log" ]; then
            echo "FAIL $name: did not build"
            failed=$((failed + 1))
        else
            echo "pass $name: caught ($(grep -m 1 'FAIL\|timed out\|error' "$dir/slow100.log" || echo 'no pass line'))"
        fi
    done
    test "$failed" -eq 0
    exit
fi

if python3 tb/link/check_decode.py --build "$out/decode" > "$out/decode.log" 2>&1; then
    echo "decode: $(grep 'pairs' "$out/decode.log")"
else
    echo "decode: FAILED, see $out/decode.log"
    failed=$((failed + 1))
fi

while read -r name ppm jitter skew seed; do
    if run_case rtl/link "$out" "$name" "$ppm" "$jitter" "$skew" "$seed"; then
        echo "$name: $(grep 'passed' "$out/$name.log")"
    else
        echo "$name: FAILED, see $out/$name.log"
        failed=$((failed + 1))
    fi
done <<< "$cases"

test "$failed" -eq 0
