#!/bin/bash
# -----------------------------------------------------------------------------
# run.sh  async_fifo testbench configurations and planted faults
# -----------------------------------------------------------------------------
#   tb/fifo/run.sh [build folder]            every configuration, two seeds each
#   tb/fifo/run.sh --plants [build folder]   every planted fault must fail
set -u
plants_only=0
if [ "${1:-}" = "--plants" ]; then
    plants_only=1
    shift
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$(mkdir -p "${1:-$root/build/tb_fifo}" && cd "${1:-$root/build/tb_fifo}" && pwd)

for tool in verilator make; do
    command -v "$tool" >/dev/null || { echo "run.sh: $tool not found"; exit 1; }
done

# name, write and read period in ps, parameters
configs() {
cat <<'CONFIGS'
link|5000|8000|-GWIDTH=36 -GDEPTH_LOG2=4 -GFRAMES=1 -GEAGER=1
link512|5000|8000|-GWIDTH=36 -GDEPTH_LOG2=9 -GFRAMES=1 -GEAGER=1 -GWORDS=6000
live|8000|20000|-GWIDTH=64 -GDEPTH_LOG2=4 -GREAD_COMMIT=1 -GTAKE_REFILL=0
list|8000|20000|-GWIDTH=64 -GDEPTH_LOG2=11 -GREAD_COMMIT=1 -GTAKE_REFILL=0 -GLATE_DATA=1 -GWORDS=12000
commands|8000|10000|-GWIDTH=66 -GDEPTH_LOG2=5 -GLATE_DATA=1
responses|10000|8000|-GWIDTH=66 -GDEPTH_LOG2=5
words|10000|10000|-GWIDTH=16 -GDEPTH_LOG2=3 -GBLOCK_RAM=0 -GEAGER=1
CONFIGS
}

# -----------------------------------------------------------------------------
# Build and run
# -----------------------------------------------------------------------------

# build one configuration on a copy of the FIFO
build() {
    local fifo=$1 dir=$2 name=$3
    local line
    line=$(configs | grep "^$name|")
    local write_ps read_ps params
    write_ps=$(echo "$line" | cut -d'|' -f2)
    read_ps=$(echo "$line" | cut -d'|' -f3)
    params=$(echo "$line" | cut -d'|' -f4)
    rm -rf "$dir/$name"
    # shellcheck disable=SC2086
    verilator --binary --timing --timescale 1ps/1ps --build-jobs 1 -Wno-fatal -Wno-lint -Wno-style \
        -DASYNC_FIFO_SKEW --top-module tb_async_fifo -Mdir "$dir/$name" -o tb \
        -GWRITE_PS="$write_ps" -GREAD_PS="$read_ps" $params \
        "$root/tb/fifo/tb_async_fifo.sv" "$fifo" \
        "$root/rtl/top/reset_bridge.v" "$root/rtl/top/reset_sync.v" \
        > "$dir/$name.build.log" 2>&1
}

# A run passes only on its own PASS line.
run() {
    local dir=$1 name=$2 seed=$3
    timeout 600 "$dir/$name/tb" "+verilator+seed+$seed" > "$dir/$name.s$seed.log" 2>&1
    grep -q "^PASS async_fifo$" "$dir/$name.s$seed.log"
}

# -----------------------------------------------------------------------------
# Planted faults: name, configuration, sed script
# -----------------------------------------------------------------------------

plants() {
cat <<'PLANTS'
binary_crossing|responses|s/^        to_gray = value ^ (value >> 1);/        to_gray = value;/
binary_crossing|responses|s/^                from_gray\[bit_index\] = ^(gray >> bit_index);/                from_gray[bit_index] = gray[bit_index];/
binary_crossing|responses|s/^                        group_decode\[bit_index\] = group_decode\[bit_index\] ^ gray\[upper_index\];/                        group_decode[bit_index] = gray[bit_index];/
binary_crossing|responses|s/^                    group_join\[bit_index\] = group_join\[bit_index\] ^ groups\[group_index\];/                    group_join[bit_index] = groups[bit_index];/
full_one_late|link|s/^    localparam \[DEPTH_LOG2:0\] FULL_AT    = CAPACITY - 3;/    localparam [DEPTH_LOG2:0] FULL_AT    = CAPACITY - 2;/
room_one_over|commands|s/^                    wr_room    <= wr_en ? write_ahead != read_limit : write_count != read_limit;/                    wr_room    <= write_count != read_limit;/
free_one_late|commands|s/^                    wr_free    <= wr_en ? free_write : free_hold;/                    wr_free    <= free_hold;/
commit_jump|link|s/^                    if (step) begin/                    if (1'b1) begin/
commit_jump|link|s/^                        write_gray     <= ahead_gray;/                        write_gray     <= to_gray(commit_pointer);/
walk_past_commit|link|s/^                    step      <= grown || (step \&\& (step_last ? apart_two : apart_one));/                    step      <= grown || (step \&\& apart_one);/
freeze_ignored|link|s/^            if (!rd_freeze)$/            if (1'b1)/
freed_at_fetch|live|s/^                end else if (rd_commit) begin/                end else if (fetch) begin/
ready_in_reset|link|s/^                    wr_full        <= 1'b1;/                    wr_full        <= 1'b0;/
PLANTS
}

failed=0
fifo="$root/rtl/common/async_fifo.v"

if [ "$plants_only" = 1 ]; then
    for name in $(plants | cut -d'|' -f1 | uniq); do
        config=$(plants | grep "^$name|" | head -n 1 | cut -d'|' -f2)
        dir="$out/plant_$name"
        rm -rf "$dir"
        mkdir -p "$dir"
        cp "$fifo" "$dir/async_fifo.v"
        plants | grep "^$name|" | cut -d'|' -f3- > "$dir/fault.sed"
        sed -i -f "$dir/fault.sed" "$dir/async_fifo.v"
        if [ "$(diff "$fifo" "$dir/async_fifo.v" | grep -c '^>')" != "$(wc -l < "$dir/fault.sed")" ]; then
            echo "FAIL $name: sed script no longer matches async_fifo.v"
            failed=$((failed + 1))
        elif ! build "$dir/async_fifo.v" "$dir" "$config"; then
            echo "FAIL $name: does not build, see $dir/$config.build.log"
            failed=$((failed + 1))
        else
            # a fault that shows only in some clock phases may need a second seed
            caught=0
            for seed in 1 2 3; do
                if ! run "$dir" "$config" "$seed"; then
                    caught=$seed
                    break
                fi
            done
            if [ "$caught" = 0 ]; then
                echo "FAIL $name: not caught by $config, seeds 1 to 3"
                failed=$((failed + 1))
            else
                echo "pass $name: caught by $config seed $caught ($(grep -m 1 '^FAIL' "$dir/$config.s$caught.log" || echo 'no PASS line'))"
            fi
        fi
    done
    test "$failed" -eq 0
    exit
fi

for name in $(configs | cut -d'|' -f1); do
    if ! build "$fifo" "$out" "$name"; then
        echo "FAIL $name: does not build, see $out/$name.build.log"
        failed=$((failed + 1))
        continue
    fi
    for seed in 1 2; do
        if run "$out" "$name" "$seed"; then
            echo "pass $name seed $seed: $(grep '^words' "$out/$name.s$seed.log")"
        else
            echo "FAIL $name seed $seed, see $out/$name.s$seed.log"
            grep -m 3 '^FAIL' "$out/$name.s$seed.log" | sed 's/^/    /'
            failed=$((failed + 1))
        fi
    done
done

echo "$failed failed"
test "$failed" -eq 0
