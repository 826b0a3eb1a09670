#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh : build and run every unit testbench with Verilator
# ----------------------------------------------------------------------------
set -uo pipefail

cd "$(dirname "$0")/../.."

BUILD_DIR=build/unit
JOBS=3

# ----------------------------------------------------------------------------
# Sources of each bench, found as tests/unit/NAME_tb.sv
# ----------------------------------------------------------------------------
declare -A SOURCES=(
  [montmul]="rtl/scu_pkg.sv rtl/scu_clock_gate.sv rtl/scu_montmul.sv tests/unit/icg_model.sv"
  [sponge]="rtl/scu_pkg.sv rtl/scu_clock_gate.sv rtl/scu_sponge.sv tests/unit/icg_model.sv"
  [challenge]="rtl/scu_pkg.sv rtl/scu_challenge.sv"
  [join]="rtl/scu_pkg.sv rtl/scu_join.sv"
  [control]="rtl/scu_sync.sv rtl/scu_ahb.sv rtl/scu_cdc.sv"
  [tile]="rtl/scu_pkg.sv rtl/scu_clock_gate.sv rtl/scu_montmul.sv rtl/scu_lane.sv rtl/scu_hop_adder.sv rtl/scu_chain.sv rtl/scu_feedthrough.sv rtl/scu_tile.sv tests/unit/icg_model.sv"
)

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------
passed=0
failed=0

if [[ $# -gt 0 ]]; then
  benches=()
  for name in "$@"; do
    benches+=("tests/unit/${name}_tb.sv")
  done
else
  benches=(tests/unit/*_tb.sv)
fi

for bench in "${benches[@]}"; do
  name=$(basename "$bench" _tb.sv)
  work="$BUILD_DIR/$name"
  mkdir -p "$work"

  if [[ ! -f "$bench" || -z "${SOURCES[$name]:-}" ]]; then
    echo "$name: FAIL, no source list in $0"
    failed=$((failed + 1))
    continue
  fi

  # shellcheck disable=SC2086
  if ! verilator --binary --timing --timescale 1ns/1ps -j "$JOBS" -Wno-fatal --top-module "${name}_tb" \
       -Mdir "$work" -o "${name}_tb" ${SOURCES[$name]} "$bench" > "$work/build.log" 2>&1; then
    echo "$name: FAIL, build error (see $work/build.log)"
    failed=$((failed + 1))
    continue
  fi

  if "$work/${name}_tb" > "$work/run.log" 2>&1; then
    grep "passed, .* failed" "$work/run.log"
    echo "$name: PASS"
    passed=$((passed + 1))
  else
    grep -iE "passed, .* failed|error|fatal" "$work/run.log" | head -20
    echo "$name: FAIL (see $work/run.log)"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 && $passed -gt 0 ]]
