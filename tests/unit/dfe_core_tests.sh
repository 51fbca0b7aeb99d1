#!/bin/bash
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${1:-$ROOT/build/core/unit}
JOBS=4
mkdir -p "$BUILD" || exit 2

for tool in verilator yosys; do
  if ! command -v "$tool" > /dev/null; then
    echo "missing tool: $tool"
    echo "0 passed, 1 failed"
    exit 2
  fi
done

CELL_MODEL=$ROOT/tests/unit/dfe_clock_gate_model.sv
DESIGN=("$ROOT"/rtl/*.sv "$ROOT"/models/fakeram7_128x64.sv "$CELL_MODEL")
passed=0
failed=0

result() {
  if [ "$2" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $1"
  else
    failed=$((failed + 1))
    echo "FAIL $1 (log: $3)"
  fi
}

# LINT
for unit in dfe_input dfe_lane dfe_output dfe_reset_sync dfe_sync; do
  log=$BUILD/lint_$unit.log
  verilator --lint-only -Wall --top-module $unit "$ROOT/rtl/$unit.sv" > "$log" 2>&1
  result "lint $unit" $? "$log"
done

log=$BUILD/lint_dfe_rls.log
verilator --lint-only -Wall --top-module dfe_rls "$ROOT/rtl/dfe_rls.sv" "$ROOT/rtl/dfe_clock_gate.sv" "$CELL_MODEL" > "$log" 2>&1
result "lint dfe_rls" $? "$log"

log=$BUILD/lint_dfe_clock_gate.log
verilator --lint-only -Wall --top-module dfe_clock_gate "$ROOT/rtl/dfe_clock_gate.sv" "$CELL_MODEL" > "$log" 2>&1
result "lint dfe_clock_gate" $? "$log"

for regions in 4 6 8; do
  log=$BUILD/lint_dfe_$regions.log
  verilator --lint-only -Wall --top-module dfe -GNUM_REGIONS=$regions "${DESIGN[@]}" > "$log" 2>&1
  result "lint dfe NUM_REGIONS=$regions" $? "$log"
done

log=$BUILD/yosys_dfe.log
yosys -q -l "$log" -p "read_slang ${DESIGN[*]} --top dfe; hierarchy -check -top dfe; proc; check -assert" > /dev/null 2>&1
result "yosys read_slang and check of dfe" $? "$log"

# UNIT TESTS
# A test passes only with exit code 0 and a closing line that reports no failure.
run_test() {
  local name=$1
  local top=$2
  shift 2
  local folder=$BUILD/$name
  local log=$folder/run.log
  mkdir -p "$folder"
  if ! verilator --binary --timing -Wno-fatal --timescale 1ns/10ps -j $JOBS --top-module "$top" -Mdir "$folder/obj" -o sim "$@" > "$folder/build.log" 2>&1; then
    result "$name" 1 "$folder/build.log"
    return
  fi
  "$folder/obj/sim" > "$log" 2>&1
  local code=$?
  if [ $code -eq 0 ] && grep -Eq '^((dfe_ring_tb: )?[0-9]+ passed, 0 failed|dfe_region_tb: PASS)$' "$log"; then
    grep -E '^((dfe_ring_tb: )?[0-9]+ passed, [0-9]+ failed|region [0-9] of [0-9].*)$' "$log" | sed "s/^/  $name: /"
    result "$name" 0 "$log"
  else
    result "$name" 1 "$log"
  fi
}

for regions in 4 6 8; do
  run_test "dfe_lane_$regions" dfe_lane_tb -GNUM_REGIONS=$regions -GSEED=$regions "$ROOT/tests/unit/dfe_lane_tb.sv" "$ROOT/rtl/dfe_lane.sv"
  run_test "dfe_rls_$regions" dfe_rls_tb -GNUM_REGIONS=$regions -GSEED=$regions "$ROOT/tests/unit/dfe_rls_tb.sv" "$ROOT/rtl/dfe_rls.sv" "$ROOT/rtl/dfe_clock_gate.sv" "$CELL_MODEL"
  run_test "dfe_input_$regions" dfe_input_tb -GNUM_REGIONS=$regions "$ROOT/tests/unit/dfe_input_tb.sv" "$ROOT/rtl/dfe_input.sv"
done
run_test dfe_ring dfe_ring_tb "$ROOT/tests/unit/dfe_ring_tb.sv" "$ROOT/rtl/dfe_ring.sv" "$ROOT/rtl/dfe_sync.sv" \
  "$ROOT/rtl/dfe_clock_gate.sv" "$CELL_MODEL"
run_test dfe_reset_sync dfe_reset_sync_tb "$ROOT/tests/unit/dfe_reset_sync_tb.sv" "$ROOT/rtl/dfe_reset_sync.sv"
# The region test checks regions of four, six and eight in one run.
run_test dfe_region dfe_region_tb "$ROOT/tests/unit/dfe_region_tb.sv" "$ROOT/rtl/dfe_region.sv" "$ROOT/rtl/dfe_sram.sv" \
  "$ROOT/rtl/dfe_clock_gate.sv" "$CELL_MODEL" "$ROOT/models/fakeram7_128x64.sv"
run_test dfe_top_6 dfe_top_tb -GNUM_REGIONS=6 "$ROOT/tests/unit/dfe_top_tb.sv" "${DESIGN[@]}"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
