#!/usr/bin/env bash
# =============================================================================
# reset_xsim.sh
# Build and run the four-state reset simulation
# =============================================================================

set -u -o pipefail

project_root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
rtl_dir=${1:-$project_root/rtl}
build_dir=$project_root/build/xsim
step_limit=60

verdict() {
  echo "reset_xsim: $1"
  exit "$2"
}

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

package=$rtl_dir/jaleo_pkg.sv
cell_model=$project_root/tests/xsim/ICGx1_ASAP7_75t_L.sv
bench=$project_root/tests/xsim/reset_xsim_tb.sv

for file in "$package" "$cell_model" "$bench" "$rtl_dir/jaleo_nr.sv"; do
  [ -f "$file" ] || verdict "FAIL, missing $file" 2
done

shopt -s nullglob
rtl_files=()
for file in "$rtl_dir"/*.sv; do
  [ "$file" = "$package" ] || rtl_files+=("$file")
done
macro_files=("$project_root"/macros/*.sv)
shopt -u nullglob

[ ${#macro_files[@]} -gt 0 ] || verdict "FAIL, no SRAM models in macros/" 2

for tool in iverilog vvp timeout; do
  command -v "$tool" > /dev/null || verdict "FAIL, $tool not found" 2
done

# -----------------------------------------------------------------------------
# Compile
# -----------------------------------------------------------------------------

mkdir -p "$build_dir"
rm -f "$build_dir/reset_xsim.vvp" "$build_dir"/*.log

# The cell model comes first, so its timescale covers the RTL files that have none.
# A module that no file defines stops elaboration, so a missing unit fails here.
timeout "$step_limit" iverilog -g2012 -s reset_xsim_tb -o "$build_dir/reset_xsim.vvp" \
  "$cell_model" "$package" "${rtl_files[@]}" "${macro_files[@]}" "$bench" \
  > "$build_dir/compile.log" 2>&1
status=$?

if [ "$status" -eq 124 ]; then
  verdict "FAIL, compile time-out after ${step_limit} s" 1
fi
if [ "$status" -ne 0 ] || [ ! -s "$build_dir/reset_xsim.vvp" ]; then
  grep -E "error|sorry|assert|missing|referenced" "$build_dir/compile.log" | grep -v "constant selects" | head -n 10
  verdict "FAIL, compile error (exit $status, see build/xsim/compile.log)" 1
fi

# -----------------------------------------------------------------------------
# Simulate
# -----------------------------------------------------------------------------

# Each run resolves an unknown clock-gate enable one way: as the X edge that
# plain four-state simulation gives, then as a closed gate.
start=$SECONDS
failures=0

for resolution in open closed; do
  log=$build_dir/simulation_$resolution.log
  plusargs=()
  [ "$resolution" = closed ] && plusargs=(+icg_unknown_closed)

  timeout "$step_limit" vvp -n "$build_dir/reset_xsim.vvp" "${plusargs[@]}" > "$log" 2>&1
  status=$?

  grep -m 20 -E "^(ERROR|NOTE .* missed)" "$log" | sed "s/^/$resolution: /"

  if [ "$status" -eq 124 ]; then
    echo "$resolution: simulation time-out after ${step_limit} s"
    failures=$((failures + 1))
  elif [ "$status" -ne 0 ]; then
    echo "$resolution: vvp exit $status"
    failures=$((failures + 1))
  elif grep -q "^ERROR" "$log" || ! grep -q "^XSIM PASS" "$log"; then
    echo "$resolution: $(grep -m 1 "^XSIM" "$log" || echo "no verdict from the bench")"
    failures=$((failures + 1))
  fi
done

elapsed=$((SECONDS - start))

if [ "$failures" -ne 0 ]; then
  verdict "FAIL in $failures of 2 runs (see build/xsim/simulation_*.log)" 1
fi

verdict "PASS, no control output unknown after reset, both gate resolutions (${elapsed} s)" 0
