#!/bin/sh
# -----------------------------------------------------------------------------
# run.sh  output_unit testbench scenarios and planted faults
# -----------------------------------------------------------------------------
#
# tb/output/run.sh            build and run every scenario
# tb/output/run.sh --plants   check that every planted fault below is caught
#
# OUTPUT_TB_PRIMITIVES names another folder of ECP5 cell models to build with.

set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUTPUT_TB_BUILD:-$root/build/tb_output}
mkdir -p "$out"
primitives=${OUTPUT_TB_PRIMITIVES:-$root/tb/primitives}

for tool in verilator iverilog vvp python3 yosys; do
    command -v "$tool" >/dev/null || { echo "run.sh: $tool not found"; exit 1; }
done

scenarios="basic stall stall+tckd_ps=2500 stall+tckd_ps=4000 bypass bypass_end second_stall reject random hr_reset bus_reset drain_reset dp_reset capture"

# Rejects and read time-outs, each followed by a reset of its own domain alone,
# and both followed by a dp reset
scenarios="$scenarios reject_bus_reset timeout_hr_reset events_dp_reset"

# The same reads with RWDS held high or released during the read latency
scenarios="$scenarios basic+rwds_latency=high stall+rwds_latency=high stall+tckd_ps=4000+rwds_latency=high hr_reset+rwds_latency=high capture+rwds_latency=high stall+rwds_latency=z"

# No invalid read window, hr_rd jitter of 60 ps and a tCKD that puts the
# samples of phases 0 and 24 50 ps after a data change, so that training can
# see that edge at one of the two phases only
scenarios="$scenarios stall+settle_ps=0+rd_jitter_ps=60+tckd_ps=2450"

# -----------------------------------------------------------------------------
# Build and run
# -----------------------------------------------------------------------------

build() {
    build_rtl=$1
    build_dir=$2
    verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
        --top-module tb_output_unit -Mdir "$build_dir" -o tb \
        "$root/tb/output/hyperram_model.sv" "$root/tb/output/board_model.sv" \
        "$root/tb/output/tb_output_unit.sv" "$build_rtl"/*.v \
        "$root/rtl/common/async_fifo.v" "$root/rtl/top/reset_bridge.v" \
        "$root/rtl/top/reset_sync.v" "$root/rtl/top/level_sync.v" \
        "$primitives/ODDRX1F.v" "$primitives/IDDRX1F.v" \
        > "$build_dir.log" 2>&1
}

# The four-state run uses icarus on the scenarios that move data through every
# path. The capture scenario does not finish under icarus and is left out.
four_state() {
    fs_rtl=$1
    fs_out=$2
    iverilog -g2012 -o "$fs_out.vvp" -s tb_output_unit \
        "$root/tb/output/hyperram_model.sv" "$root/tb/output/board_model.sv" \
        "$root/tb/output/tb_output_unit.sv" "$fs_rtl"/*.v \
        "$root/rtl/common/async_fifo.v" "$root/rtl/top/reset_bridge.v" \
        "$root/rtl/top/reset_sync.v" "$root/rtl/top/level_sync.v" \
        "$primitives/ODDRX1F.v" "$primitives/IDDRX1F.v" \
        > "$fs_out.build.log" 2>&1 || return 1
    for fs_entry in basic stall hr_reset stall+rwds_latency=z; do
        fs_name=${fs_entry%%+*}
        fs_log="$fs_out.$(echo "$fs_entry" | tr '+=' '__').log"
        timeout 900 vvp -n "$fs_out.vvp" "+scenario=$fs_name" $(echo "${fs_entry#"$fs_name"}" | sed 's/+/ +/g') \
            > "$fs_log" 2>&1 || true
        grep -q "^PASS $fs_name\$" "$fs_log" || return 1
    done
}

# CS# from time zero through reset, under icarus so that an unknown level
# is seen, against the ODDRX1F that it replaced.
cs_power_up() {
    cs_rtl=$1
    cs_out=$2
    iverilog -g2012 -o "$cs_out.vvp" -s tb_hyperram_cs \
        "$root/tb/output/hyperram_model.sv" "$root/tb/output/tb_hyperram_cs.sv" \
        "$cs_rtl/output_hyperram.v" "$cs_rtl/output_ddr_in.v" \
        "$root/rtl/common/async_fifo.v" \
        "$primitives/ODDRX1F.v" > "$cs_out.build.log" 2>&1 || return 1
    timeout 300 vvp -n "$cs_out.vvp" > "$cs_out.log" 2>&1 || true
    grep -q "^PASS cs_power_up\$" "$cs_out.log"
}

# A scenario passes only on its own PASS line.
# An entry such as stall+tckd_ps=2500 runs a scenario with more plusargs.
run() {
    run_dir=$1
    run_name=${2%%+*}
    run_extra=$(echo "${2#"$run_name"}" | sed 's/+/ +/g')
    run_log="$run_dir.$(echo "$2" | tr '+=' '__').log"
    timeout 600 "$run_dir/tb" "+scenario=$run_name" $run_extra > "$run_log" 2>&1 || true
    grep -q "^PASS $run_name\$" "$run_log"
}

# -----------------------------------------------------------------------------
# Planted faults: name, file, scenario, sed script
# -----------------------------------------------------------------------------

plants() {
cat <<'EOF'
fifo_first_in_drain|output_spill.v|second_stall|s/^    wire direct_ok   = ring_empty \&\& stage_clear \&\& list_room;/    wire direct_ok   = list_room;/
no_bypass_stall|output_spill.v|bypass_end|s/^    wire stage_clear = stage_empty \&\& !bypass_valid;/    wire stage_clear = stage_empty;/
no_read_back_stall|output_spill.v|drain_reset|s/^    wire want_read    = read_idle \&\& !back_valid \&\& !ring_empty/    wire want_read    = read_idle \&\& !ring_empty/
backlog_before_live|output_bus_sender.v|stall|s/^    wire start_live = slot_free \&\& ready_q \&\& live_ready \&\& !live_rst;/    wire start_live = slot_free \&\& ready_q \&\& live_ready \&\& !live_rst \&\& !back_ready;/
backlog_before_live|output_bus_sender.v|stall|s/^    wire start_back = slot_free \&\& ready_q \&\& back_ready \&\& !live_ready \&\& !back_rst;/    wire start_back = slot_free \&\& ready_q \&\& back_ready \&\& !back_rst;/
no_replay|output_bus_sender.v|reject|s/^    wire live_again = live_replay || (live_verdict \&\& reject_q);/    wire live_again = 1'b0;/
write_kept_busy_on_hr_reset|output_spill.v|hr_reset|/^                write_busy          <= 1'b0;$/d
staging_count_not_reset|output_spill.v|four_state|/^            stage_count     <= 6'd0;$/d
read_phase_not_trained|output_hyperram.v|stall+tckd_ps=2500|s/^    wire train_start = !trained \&\& state == S_IDLE \&\& idle_ready$/    wire train_start = 1'b0 \&\& state == S_IDLE \&\& idle_ready/
read_phase_not_trained|output_hyperram.v|stall+tckd_ps=2500|s/^            trained      <= 1'b0;$/            trained      <= 1'b1;/
cs_high_half_cycle|output_hyperram.v|basic|s/^                cs_d0       <= 1'b1;$/                cs_d0       <= 1'b0;/
cs_rises_late|output_hyperram.v|four_state|s/^                cs_d0       <= 1'b1;$/                cs_d0       <= 1'b0;/
cs_unknown_at_start|output_hyperram.v|cs_power_up|/^        cs_rise    = 1'b1;$/d
cs_falls_early|output_hyperram.v|cs_power_up|s/^            cs_fall <= cs_d1 || cs_d1_last;$/            cs_fall <= cs_d1;/
latency_flag_taken_as_word|output_hyperram.v|stall+rwds_latency=high|s/^            armed         <= window_sync \&\& (armed || !rwds_rise || !rwds_fall);$/            armed         <= window_sync;/
reject_toggle_cleared_by_bus_reset|output_unit.v|reject_bus_reset|s/^        if (rejected \&\& !bus_rst)$/        if (bus_rst) reject_toggle <= 1'b0; else if (rejected)/
timeout_toggle_cleared_by_hr_reset|output_unit.v|timeout_hr_reset|s/^        if ((read_timeout || stray_data) \&\& !link_hr_rst)$/        if (link_hr_rst) timeout_toggle <= 1'b0; else if (read_timeout || stray_data)/
EOF
}

# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

passed=0
failed=0

if [ "${1:-}" = "--plants" ]; then
    for name in $(plants | cut -d'|' -f1 | uniq); do
        file=$(plants | grep "^$name|" | head -n 1 | cut -d'|' -f2)
        scenario=$(plants | grep "^$name|" | head -n 1 | cut -d'|' -f3)
        rm -rf "$out/plant_$name"
        mkdir -p "$out/plant_$name/rtl"
        cp "$root"/rtl/output/*.v "$out/plant_$name/rtl/"
        plants | grep "^$name|" | cut -d'|' -f4- > "$out/plant_$name/fault.sed"
        sed -i -f "$out/plant_$name/fault.sed" "$out/plant_$name/rtl/$file"
        if cmp -s "$root/rtl/output/$file" "$out/plant_$name/rtl/$file"; then
            echo "FAIL $name: sed script no longer matches $file"
            failed=$((failed + 1))
            continue
        fi
        if [ "$scenario" = cs_power_up ]; then
            if cs_power_up "$out/plant_$name/rtl" "$out/plant_$name/cs"; then
                echo "FAIL $name: not caught by cs_power_up"
                failed=$((failed + 1))
            else
                echo "pass $name: caught by cs_power_up ($(grep -m 1 'FAIL' "$out/plant_$name/cs.log" || echo 'no PASS line'))"
                passed=$((passed + 1))
            fi
            continue
        fi
        if [ "$scenario" = four_state ]; then
            if four_state "$out/plant_$name/rtl" "$out/plant_$name/obj"; then
                echo "FAIL $name: not caught by the four-state run"
                failed=$((failed + 1))
            else
                echo "pass $name: caught by the four-state run ($(grep -m 1 'rule\|FAIL' "$out/plant_$name/obj.basic.log" || echo 'no PASS line'))"
                passed=$((passed + 1))
            fi
            continue
        fi
        if ! build "$out/plant_$name/rtl" "$out/plant_$name/obj"; then
            echo "FAIL $name: does not build"
            failed=$((failed + 1))
            continue
        fi
        if run "$out/plant_$name/obj" "$scenario"; then
            echo "FAIL $name: not caught by $scenario"
            failed=$((failed + 1))
        else
            echo "pass $name: caught by $scenario ($(grep -m 1 'FAIL' "$run_log" || echo 'no PASS line'))"
            passed=$((passed + 1))
        fi
    done
else
    build "$root/rtl/output" "$out/obj" || { echo "build failed, see $out/obj.log"; exit 1; }
    for name in $scenarios; do
        if run "$out/obj" "$name"; then
            echo "pass $name"
            passed=$((passed + 1))
        else
            echo "FAIL $name (see $run_log)"
            grep -m 3 '^FAIL:' "$run_log" | sed 's/^/    /'
            failed=$((failed + 1))
        fi
        grep -v '^- ' "$run_log" | sed 's/^/    /' | tail -n 4
    done

    # single_ready must come from flops, apart from the dp reset
    if python3 "$root/tb/estimate/port_paths.py" "$out/paths" output_unit "$root"/rtl/output/*.v \
            "$root/rtl/common/async_fifo.v" "$root/rtl/top/reset_bridge.v" "$root/rtl/top/reset_sync.v" \
            "$root/rtl/top/level_sync.v" \
            "$primitives/ODDRX1F.v" "$primitives/IDDRX1F.v" --ignore dp_rst --expect 0 \
            > "$out/paths.log" 2>&1; then
        echo "pass ports"
        passed=$((passed + 1))
    else
        echo "FAIL ports (see $out/paths.log)"
        failed=$((failed + 1))
    fi

    if cs_power_up "$root/rtl/output" "$out/cs_power_up"; then
        echo "pass cs_power_up"
        passed=$((passed + 1))
    else
        echo "FAIL cs_power_up (see $out/cs_power_up.log)"
        failed=$((failed + 1))
    fi
    grep '^cs_power_up:' "$out/cs_power_up.log" | sed 's/^/    /'

    # four-state run, which also checks for unknown control outputs
    if four_state "$root/rtl/output" "$out/four_state"; then
        echo "pass four_state"
        passed=$((passed + 1))
    else
        echo "FAIL four_state (see $out/four_state.*.log)"
        failed=$((failed + 1))
    fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
