#!/usr/bin/env bash
# =============================================================================
# scan_shift_sim.sh
# Shift simulation through every scan chain of the netlist
# =============================================================================

set -u -o pipefail

project_root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
flow_dir=${1:-$project_root/build/flow}
variant=${2:-base}
results_dir=$flow_dir/results/asap7/jaleo_nr/$variant
netlist=${NETLIST:-$results_dir/6_final.v}
chain_file=${CHAIN_FILE:-$results_dir/3_scan_chains.txt}
build_dir=$project_root/build/own/scan
step_limit=600

verdict() {
  echo "scan_shift_sim: $1"
  exit "$2"
}

# -----------------------------------------------------------------------------
# Inputs and tools
# -----------------------------------------------------------------------------

bench=$project_root/tests/scan/scan_shift_tb.sv
# The flow sizes clock gates from ICGx2 to ICGx5 (cts_finish.tcl); R21's
# final netlist, with ICGx2 and ICGx3 in it, stopped the compile here.
gate_models=("$project_root"/tests/scan/ICGx[1-5]_ASAP7_75t_L.sv)
library_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

for file in "$netlist" "$chain_file" "$bench" "${gate_models[@]}"; do
  [ -s "$file" ] || verdict "FAIL, missing $file" 2
done

shopt -s nullglob
macro_files=("$project_root"/macros/*.sv)
shopt -u nullglob

[ ${#macro_files[@]} -gt 0 ] || verdict "FAIL, no SRAM models in macros/" 2

for tool in yosys iverilog vvp timeout awk; do
  command -v "$tool" > /dev/null || verdict "FAIL, $tool not found" 2
done

mkdir -p "$build_dir"
rm -f "$build_dir"/*.log "$build_dir"/chains.txt "$build_dir"/scan_shift.vvp

# -----------------------------------------------------------------------------
# Chain table
# -----------------------------------------------------------------------------

width=$(sed -n 's/^ *input *\[\([0-9]*\):0\] *scan_in *;.*/\1/p' "$netlist")
[ -n "$width" ] || verdict "FAIL, no scan_in port in $netlist" 2
width=$((width + 1))

# Instance names may carry the database's escapes, so backslashes are
# dropped on both sides before the names are compared.
awk -v width="$width" -v table="$build_dir/chains.txt" '
  FNR == NR {
    if ($0 ~ /^ [A-Za-z0-9_]+ [^ ]+ +\(/) {
      name = $2
      gsub(/\\/, "", name)
      netlist[name] = 1
      if ($1 ~ /^SDFH/) {
        scan_flops++
      }
    }
    next
  }
  /^#/ || NF == 0 { next }
  NF != 4 || $1 !~ /^[0-9]+$/ || $3 !~ /^[0-9]+$/ || ($2 != "core_clk" && $2 != "hclk") {
    printf "unparsed line %d: %s\n", FNR, $0
    faults++
    next
  }
  {
    name = $4
    gsub(/\\/, "", name)
    if ($1 >= width) {
      printf "chain %d has no port (scan_in is %d wide)\n", $1, width
      faults++
    }
    if ($3 != length_of[$1] + 0) {
      printf "chain %d: position %d after %d flops\n", $1, $3, length_of[$1] + 0
      faults++
    }
    if (($1 in clock_of) && clock_of[$1] != $2) {
      printf "chain %d mixes clocks at %s\n", $1, name
      faults++
    }
    if (!(name in netlist)) {
      missing++
      if (missing <= 5) {
        printf "chain %d: %s is not in the netlist\n", $1, name
      }
    }
    clock_of[$1] = $2
    length_of[$1]++
    flops++
  }
  END {
    if (missing > 0) {
      faults++
    }
    if (flops != scan_flops) {
      printf "%d scan flops in the netlist, %d in chains\n", scan_flops, flops
      faults++
    }
    for (port = 0; port < width; port++) {
      if (!(port in length_of)) {
        printf "scan_in[%d] has no chain\n", port
        faults++
      } else {
        printf "%d %d %d\n", port, clock_of[port] == "hclk", length_of[port] > table
        longest = length_of[port] > longest ? length_of[port] : longest
      }
    }
    printf "%d %d %d\n", faults, flops, longest
  }
' "$netlist" "$chain_file" > "$build_dir/chain_check.log"
status=$?

[ "$status" -eq 0 ] || verdict "FAIL, awk exit $status on the chain file" 2

read -r faults flops longest < <(tail -n 1 "$build_dir/chain_check.log")
sed '$d' "$build_dir/chain_check.log"

[ "${faults:-1}" -eq 0 ] || verdict "FAIL, $faults faults in $chain_file" 1

# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

# Every flavour is read from its Liberty. The kit's RVT Verilog keeps its
# flops in UDPs, which update before a zero-delay clock tree has reached
# every leaf, so a flop on a later branch could take its neighbour's new bit.
# The ICG cells have no Liberty function and take the model in tests/scan.
read_commands=""

for flavour in L R SL; do
  for library in AO_${flavour}VT_TT_nldm_211120.lib.gz INVBUF_${flavour}VT_TT_nldm_220122.lib.gz \
                 OA_${flavour}VT_TT_nldm_211120.lib.gz SEQ_${flavour}VT_TT_nldm_220123.lib \
                 SIMPLE_${flavour}VT_TT_nldm_211120.lib.gz; do
    [ -f "$library_dir/asap7sc7p5t_$library" ] || verdict "FAIL, missing $library_dir/asap7sc7p5t_$library" 2
    read_commands+="read_liberty -ignore_miss_func $library_dir/asap7sc7p5t_$library; "
  done
done

timeout "$step_limit" yosys -q -l "$build_dir/models.log" \
  -p "$read_commands write_verilog -noattr $build_dir/cells.v" > /dev/null 2>&1
status=$?

[ "$status" -eq 0 ] && [ -s "$build_dir/cells.v" ] || verdict "FAIL, cell models not built (exit $status, see $build_dir/models.log)" 1

# -----------------------------------------------------------------------------
# Compile
# -----------------------------------------------------------------------------

start=$SECONDS

# The gate model comes first, so its timescale covers the files that have none.
timeout "$step_limit" iverilog -g2012 -s scan_shift_tb -o "$build_dir/scan_shift.vvp" \
  -DSCAN_WIDTH="$width" -DMAX_LENGTH="$longest" \
  "${gate_models[@]}" "$build_dir/cells.v" "${macro_files[@]}" "$netlist" "$bench" \
  > "$build_dir/compile.log" 2>&1
status=$?

if [ "$status" -eq 124 ]; then
  verdict "FAIL, compile time-out after ${step_limit} s" 1
fi
if [ "$status" -ne 0 ] || [ ! -s "$build_dir/scan_shift.vvp" ]; then
  grep -m 10 -E "error|Unknown|sorry" "$build_dir/compile.log"
  verdict "FAIL, compile error (exit $status, see $build_dir/compile.log)" 1
fi

# -----------------------------------------------------------------------------
# Simulate
# -----------------------------------------------------------------------------

log=$build_dir/simulation.log

timeout "$step_limit" vvp -n "$build_dir/scan_shift.vvp" +chains="$build_dir/chains.txt" > "$log" 2>&1
status=$?
elapsed=$((SECONDS - start))

grep -E "^(ERROR|CHAIN .*FAIL)" "$log" | head -n 30

if [ "$status" -eq 124 ]; then
  verdict "FAIL, simulation time-out after ${step_limit} s" 1
fi
if [ "$status" -ne 0 ]; then
  verdict "FAIL, vvp exit $status (see $log)" 1
fi
if grep -q "^ERROR" "$log" || ! grep -q "^SCAN PASS" "$log"; then
  summary=$(sed -n "s/^SCAN FAIL //p" "$log" | head -n 1)
  verdict "FAIL, ${summary:-no verdict from the bench} (see $log)" 1
fi

shortest=$(awk 'NR == 1 || $3 < low { low = $3 } END { print low }' "$build_dir/chains.txt")

verdict "PASS, $width chains of $shortest to $longest flops ($flops in all) shift 0011 and 60 random bits in exactly their length (${elapsed} s)" 0
