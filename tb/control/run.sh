#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh  Control unit lint, testbench and planted-bug check
# -----------------------------------------------------------------------------
# Usage: tb/control/run.sh [BUILD_DIR] [mutants]
# Runs from the repository root. Exits non-zero on any failure.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/control}
mode=${2:-}
mkdir -p "$build"
cd "$root"

for tool in verilator iverilog vvp make g++; do
    command -v $tool > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

# ---------------------------------------------------------------------------
# Testbenches on one copy of the RTL
# ---------------------------------------------------------------------------
BENCHES="control_tb regs_collision_tb ref_phase_tb"

run_bench() {
    local top=$1 rtl=$2 log=$3
    iverilog -g2012 -o "$build/$top.vvp" -s "$top" "tb/control/$top.sv" "$rtl"/*.v \
        > "$log" 2>&1 || return 1
    timeout 300 vvp -n "$build/$top.vvp" >> "$log" 2>&1 || return 1
    grep -q "^TEST PASSED" "$log" && ! grep -q " FAIL" "$log"
}

# Logs are $1.<bench>.log, and the first failing bench ends the run
simulate() {
    local rtl=$1 base=$2 top
    rm -f "$base".*.log
    for top in $BENCHES; do
        run_bench "$top" "$rtl" "$base.$top.log" || return 1
    done
}

# ---------------------------------------------------------------------------
# Lint
# ---------------------------------------------------------------------------
if ! verilator --lint-only -Wall --top-module control rtl/control/*.v > "$build/lint.log" 2>&1; then
    cat "$build/lint.log"
    echo "FAIL: lint"
    exit 1
fi
echo "PASS: lint"

if ! simulate rtl/control "$build/tb"; then
    grep -E "FAIL|error" "$build"/tb.*.log | head -20
    echo "FAIL: testbench, Icarus"
    exit 1
fi
echo "PASS: testbenches, Icarus"

# Second simulator
for top in $BENCHES; do
    if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module "$top" \
            -Mdir "$build/verilator_$top" "tb/control/$top.sv" rtl/control/*.v > "$build/verilator_$top.log" 2>&1 \
        || ! timeout 300 "$build/verilator_$top/V$top" > "$build/tb_verilator_$top.log" 2>&1 \
        || ! grep -q "^TEST PASSED" "$build/tb_verilator_$top.log" \
        || grep -q " FAIL" "$build/tb_verilator_$top.log"; then
        grep -E "FAIL|rror" "$build/verilator_$top.log" "$build/tb_verilator_$top.log" | head -20
        echo "FAIL: $top, Verilator"
        exit 1
    fi
done
echo "PASS: testbenches, Verilator"

[ "$mode" = mutants ] || exit 0

# ---------------------------------------------------------------------------
# Planted bugs
# ---------------------------------------------------------------------------
# Each line: file, text to find, replacement. The testbench must fail on each.
mutants=(
    "control_bridge_dp.v|if (!request_seen) begin|if (1'b1) begin"
    "control_ref_monitor.v|if (sync_pulse && !target && state != START)|if (sync_pulse && state != START)"
    "control_ref_monitor.v|link_pll_rst <= 1'b1;\n                    ref_present  <= 1'b0;\n                    losses|link_pll_rst <= 1'b0;\n                    ref_present  <= 1'b0;\n                    losses"
    "control_ref_monitor.v|RETURN_WINDOWS = 5'd16|RETURN_WINDOWS = 5'd1"
    "control_host_spi.v|LOAD_BIT = 7'd64|LOAD_BIT = 7'd63"
    "control_regs.v|if (!rst && state == S_RESPOND)|if (rst || state == S_RESPOND)"
    "control_regs.v|READY_WAIT     = 4'd8|READY_WAIT     = 4'd0"
    "control_spi_master.v|last_beat <= beat;|last_beat <= beat - 5'd1;"
    "control_spi_master.v|spi_mosi  <= 1'b0;\n        end else begin|spi_mosi  <= spi_mosi;\n        end else begin"
    "control_ref_monitor.v|SWITCH_LAST = SWITCH_CYCLES - 1;|SWITCH_LAST = SWITCH_CYCLES - 2;"
    "control_ref_monitor.v|RESET_LAST  = RESET_CYCLES - 1;|RESET_LAST  = RESET_CYCLES - 0;"
    "control_regs.v|bank[{1'b0, fold_index}] <= fold_sum + 32'd1;|bank[{1'b0, fold_index}] <= fold_sum + ((fold_index == 4'd8) ? 32'd2 : 32'd1);"
    "control_regs.v|address[23:7] == 17'h06002|address[23:7] == 17'h06003"
    "control_regs.v|address[23:12] == 12'h420|address[23:12] == 12'h421"
    "control_regs.v|fold_state == F_WRITE && !host_turn|fold_state == F_WRITE || !host_turn"
    "control_regs.v|if (host_turn && !rx_collision) begin|if (host_turn) begin"
    "control_regs.v|read_unfolded <= {1'b0, fold_holds} + {1'b0, count_waits};|read_unfolded <= {1'b0, count_waits};"
    "control_ref_monitor.v|reg [29:0] phase_step0 = 30'd0;\n    reg [29:0] phase_step1 = 30'd0;\n    reg [29:0] phase_step2 = 30'd0;\n    reg [29:0] phase_step3 = 30'd0;|reg [27:0] phase_step0 = 28'd0;\n    reg [27:0] phase_step1 = 28'd0;\n    reg [27:0] phase_step2 = 28'd0;\n    reg [27:0] phase_step3 = 28'd0;"
    "control_ref_monitor.v|reg [27:0] phase_gap   = 28'd0;|reg [2:0]  phase_gap   = 3'd0;"
    "control_ref_monitor.v|assign ref_phase = {phase_checked, 2'b00};|assign ref_phase = {phase_sum, 2'b00};"
    "control_ref_monitor.v|if (window_end && window_good && pending_even)\n            phase_checked|if (window_end && pending_even)\n            phase_checked"
    "control_ref_monitor.v|            phase_pending <= phase_sum;|            if (!rst) phase_pending <= phase_sum;"
    "control_sync.v|meta  = {WIDTH{1'b0}};\n    (* async_reg = \"true\" *) reg [WIDTH-1:0] level = {WIDTH{1'b0}};|meta;\n    (* async_reg = \"true\" *) reg [WIDTH-1:0] level;"

    # Epoch across a dp reset, D across a long stop, sync jump
    "control_ref_monitor.v|            ref_present  <= 1'b0;\n            losses       <= 32'd0;|            ref_present  <= 1'b0;\n            epoch_valid  <= 1'b0;\n            losses       <= 32'd0;"
    "control_ref_monitor.v|                        target      <= 1'b1;\n                        epoch_valid <= 1'b0;|                        target      <= 1'b1;"
    "control_ref_monitor.v|                    if (window_good && !local_seen) begin\n                        state       <= SETTLE;|                    if (window_good && !local_seen) begin\n                        epoch_valid <= 1'b1;\n                        state       <= SETTLE;"
    "control_ref_monitor.v|reg [27:0] phase_gap   = 28'd0;|reg [5:0]  phase_gap   = 6'd0;"
    "control_ref_monitor.v|<= span_known;|<= 1'b1;"
    "control_ref_monitor.v|sync_span <= sync_edge ? 28'd1 : sync_span + 28'd1;|sync_span <= sync_edge ? 28'd0 : sync_span + 28'd1;"
    "control_ref_monitor.v|            sync_reached  <= sync_span;|            sync_reached  <= {12'd0, sync_span[15:0]};"
    "control_ref_monitor.v|{sync_count_taken[25:0], 6'd0}|{sync_count_taken[26:0], 5'd0}"
    "control_ref_monitor.v|        sync_seen <= sync_take;|        sync_seen <= sync_take && !rst;"
)

missed=0
for entry in "${mutants[@]}"; do
    IFS='|' read -r file find replace <<< "$entry"
    copy="$build/mutant"
    rm -rf "$copy"
    cp -r rtl/control "$copy"
    if ! python3 - "$copy/$file" "$find" "$replace" <<'EOF'
import sys
path, find, replace = sys.argv[1], sys.argv[2].replace("\\n", "\n"), sys.argv[3].replace("\\n", "\n")
text = open(path).read()
if text.count(find) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(find, replace))
EOF
    then
        echo "FAIL: mutant not applied: $file: $find"
        missed=1
        continue
    fi
    if simulate "$copy" "$build/mutant"; then
        echo "FAIL: mutant survived: $file: $find"
        missed=1
    else
        first=$(cat "$build"/mutant.*.log | grep -m1 -E "FAIL" | sed 's/^ *//')
        echo "PASS: mutant caught: $file: $find -> ${first:-no result}"
    fi
done
exit $missed
