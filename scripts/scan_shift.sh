#!/usr/bin/env bash
# Scan shift simulation
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
odb=${1:-}
case_tcl=${2:-}
out=${SCAN_SHIFT_OUT:-$root/build/scan_shift}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
liberty_dir=$flow_home/platforms/asap7/lib/NLDM

fail() {
  echo "scan_shift: FAIL, $*"
  exit 1
}

# Check the tools and inputs
for tool in openroad yosys iverilog vvp timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -n "$odb" ] || fail "usage: scan_shift.sh STITCHED_ODB [CASE_TCL]"
[ -r "$odb" ] || fail "$odb not readable"
[ -z "$case_tcl" ] || [ -r "$case_tcl" ] || fail "$case_tcl not readable"
[ -d "$liberty_dir" ] || fail "$liberty_dir not found"

rm -rf "$out"
mkdir -p "$out"

# Write the netlist and the chain lengths
echo "scan_shift: writing the netlist of $odb"
start=$SECONDS
SCAN_ODB=$(realpath "$odb") SCAN_OUT="$out" SCAN_CASE=${case_tcl:+$(realpath "$case_tcl")} \
  timeout 900 openroad -no_init -no_splash -exit -threads 4 "$root/scripts/scan_netlist.tcl" \
  > "$out/netlist.log" 2>&1 || { cat "$out/netlist.log"; fail "netlist step stopped"; }
grep '^scan_' "$out/netlist.log"
echo "scan_shift: netlist written in $((SECONDS - start)) s"

# Build cell models from the slow Liberty of every Vt. read_liberty leaves out the
# clock gate, whose model is the project's own.
echo "scan_shift: building cell models from Liberty"
liberty=()
for vt in LVT RVT SLVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    files=("$liberty_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)
    [ -r "${files[0]}" ] || fail "no $group $vt Liberty in $liberty_dir"
    liberty+=("${files[0]}")
  done
done
timeout 600 yosys -q -l "$out/cells.log" \
  -p "read_liberty -ignore_miss_func ${liberty[*]}; write_verilog -noattr $out/cells.v" \
  > /dev/null 2>&1 || { tail -20 "$out/cells.log"; fail "cell models not built"; }

# Compile
echo "scan_shift: compiling"
start=$SECONDS
timeout 1800 iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb \
  "$root/tb/scan_shift_tb.sv" "$out/ulcl_scan.v" "$out/cells.v" "$root"/models/*.v \
  > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; fail "build error"; }
echo "scan_shift: compiled in $((SECONDS - start)) s"

# Shift
echo "scan_shift: simulating"
start=$SECONDS
timeout 3600 vvp -n "$out/scan_shift.vvp" +chains="$out/chains.txt" 2>&1 | tee "$out/sim.log" \
  || fail "simulation stopped"
echo "scan_shift: simulated in $((SECONDS - start)) s"
grep -q '^scan_shift: PASS' "$out/sim.log" || fail "see $out/sim.log"
