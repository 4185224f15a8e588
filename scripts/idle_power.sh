#!/usr/bin/env bash
# Idle power against full load
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
odb=$root/build/ulcl/results/asap7/ulcl/base/6_final.odb
spef=
case_tcl=
out=${IDLE_POWER_OUT:-$root/build/idle_power}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
liberty_dir=$flow_home/platforms/asap7/lib/NLDM
threads=4
ratio_limit=0.15
annotation_floor=90

fail() {
  echo "idle_power: FAIL, $*"
  exit 1
}

usage="usage: idle_power.sh [ODB] [--spef SPEF] [--case CASE_TCL]"
while [ $# -gt 0 ]; do
  case "$1" in
    --spef) spef=${2:-}; [ -n "$spef" ] || fail "$usage"; shift 2 ;;
    --case) case_tcl=${2:-}; [ -n "$case_tcl" ] || fail "$usage"; shift 2 ;;
    -*) fail "$usage" ;;
    *) odb=$1; shift ;;
  esac
done

# Check the tools and inputs
for tool in openroad yosys verilator make timeout awk; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -r "$odb" ] || fail "$odb not readable"
[ -z "$spef" ] || [ -r "$spef" ] || fail "$spef not readable"
[ -z "$case_tcl" ] || [ -r "$case_tcl" ] || fail "$case_tcl not readable"
[ -d "$liberty_dir" ] || fail "$liberty_dir not found"
[ -r "$flow_home/platforms/asap7/setRC.tcl" ] || fail "no layer RC file in $flow_home/platforms/asap7"

# Collect the typical Liberty of every Vt and the macro views
liberty=()
for vt in LVT RVT SLVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    files=("$liberty_dir"/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*)
    [ -r "${files[0]}" ] || fail "no $group $vt typical Liberty in $liberty_dir"
    liberty+=("${files[0]}")
  done
done
macros=()
for macro in fakeram7_2048x39 fakeram_256x128 fakeram7_64x256; do
  [ -r "$liberty_dir/$macro.lib" ] || fail "no Liberty for $macro in $liberty_dir"
  macros+=("$liberty_dir/$macro.lib")
done

rm -rf "$out"
mkdir -p "$out"

# Write the netlist
echo "idle_power: writing the netlist of $odb"
start=$SECONDS
IDLE_POWER_ODB=$(realpath "$odb") IDLE_POWER_OUT="$out" IDLE_POWER_CASE=${case_tcl:+$(realpath "$case_tcl")} \
  timeout 900 openroad -no_init -no_splash -exit -threads $threads "$root/scripts/idle_power_netlist.tcl" \
  > "$out/netlist.log" 2>&1 || { tail -20 "$out/netlist.log"; fail "netlist step stopped"; }
grep '^idle_power:' "$out/netlist.log"
[ -s "$out/ulcl_final.v" ] || fail "no netlist written"
echo "idle_power: netlist written in $((SECONDS - start)) s"

# Build cell models from the typical Liberty. read_liberty leaves out the clock
# gate, whose model is the project's own, as are the SRAM models.
echo "idle_power: building cell models from Liberty"
timeout 600 yosys -q -l "$out/cells.log" \
  -p "read_liberty -ignore_miss_func ${liberty[*]}; write_verilog -noattr $out/cells.v" \
  > /dev/null 2>&1 || { tail -20 "$out/cells.log"; fail "cell models not built"; }

# Compile the bench on the netlist
echo "idle_power: compiling the bench on the netlist with $threads jobs"
start=$SECONDS
timeout 3600 verilator --binary --timing --trace --trace-underscore -j $threads --top-module ulcl_power_tb \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Mdir "$out/obj" -o ulcl_power_tb \
  "$root/rtl/ulcl_pkg.sv" "$root/tb/ulcl_model.sv" "$root/tb/ulcl_tb.sv" "$root/tb/ulcl_power_tb.sv" \
  "$out/ulcl_final.v" "$out/cells.v" "$root"/models/*.v \
  > "$out/build.log" 2>&1 || { grep -m 20 '%Error' "$out/build.log" || tail -20 "$out/build.log"; fail "build error"; }
[ -x "$out/obj/ulcl_power_tb" ] || fail "no simulator built"
echo "idle_power: compiled in $((SECONDS - start)) s"

# Simulate both runs side by side, one thread each
echo "idle_power: simulating the workload and idle runs"
start=$SECONDS
pids=()
for run in workload idle; do
  (cd "$root" && timeout 3600 "$out/obj/ulcl_power_tb" +test=$run +period_ns=1.0 +vcd="$out/$run.full.vcd" \
    > "$out/$run.sim.log" 2>&1) &
  pids+=($!)
done
status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done
echo "idle_power: simulated in $((SECONDS - start)) s"
for run in workload idle; do
  grep -E '^FIGURE|BENCH' "$out/$run.sim.log" | sed "s/^/idle_power: $run /"
  grep -q '^BENCH PASS' "$out/$run.sim.log" || status=1
  ! grep -qE 'BENCH FAIL|%Error' "$out/$run.sim.log" || status=1
done
[ $status -eq 0 ] || fail "a simulation on the netlist did not pass, see $out/*.sim.log"

# Cut each dump at the end of its window. The dump starts with the window.
for run in workload idle; do
  end_ns=$(awk -v name="${run}_end_ns" '$1 == "FIGURE" && $2 == name { print $3 }' "$out/$run.sim.log")
  start_ns=$(awk -v name="${run}_start_ns" '$1 == "FIGURE" && $2 == name { print $3 }' "$out/$run.sim.log")
  [ -n "$start_ns" ] && [ -n "$end_ns" ] || fail "the $run run printed no window"
  [ -s "$out/$run.full.vcd" ] || fail "the $run run wrote no dump"
  grep -q '^\$timescale 1ps \$end' "$out/$run.full.vcd" || fail "the $run dump is not in ps"
  end_ps=$(awk -v t="$end_ns" 'BEGIN { printf "%d", t * 1000 + 0.5 }')
  awk -v end="$end_ps" '
    /^#[0-9]+/ { if (substr($0, 2) + 0 > end) { print "#" end; cut = 1; exit } }
    { print }
    END { if (!cut) exit 1 }' "$out/$run.full.vcd" > "$out/$run.vcd" \
    || fail "the $run dump ends before its window does"
  rm -f "$out/$run.full.vcd"
  echo "idle_power: $run window $start_ns to $end_ns ns, dump $(du -h "$out/$run.vcd" | cut -f1)"
done

# Measure the power of both windows side by side
echo "idle_power: measuring power at the typical corner"
start=$SECONDS
pids=()
for run in workload idle; do
  IDLE_POWER_ODB=$(realpath "$odb") IDLE_POWER_LIBS="${liberty[*]} ${macros[*]}" \
    IDLE_POWER_SPEF=${spef:+$(realpath "$spef")} IDLE_POWER_RC="$flow_home/platforms/asap7/setRC.tcl" \
    IDLE_POWER_VCD="$out/$run.vcd" IDLE_POWER_SCOPE=ulcl_power_tb/bench/dut \
    IDLE_POWER_RUN=$run IDLE_POWER_REPORT="$out/$run" \
    timeout 1800 openroad -no_init -no_splash -exit -threads $((threads / 2)) "$root/scripts/idle_power.tcl" \
    > "$out/$run.power.log" 2>&1 &
  pids+=($!)
done
status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done
echo "idle_power: measured in $((SECONDS - start)) s"

# Judge the annotation and the ratio
# The ratio is taken on standard-cell power, the total less the SRAM macros.
declare -A power
declare -A total
declare -A macro
for run in workload idle; do
  log="$out/$run.power.log"
  grep -q "^idle_power: $run total_w " "$log" || { tail -20 "$log"; fail "no $run power, see $log"; }
  grep -q "^idle_power: $run macro_w " "$log" || { tail -20 "$log"; fail "no $run macro power, see $log"; }
  read -r annotated pins < <(awk -v run="$run" '$1 == "idle_power:" && $2 == run && $3 == "annotation" { print $4, $5 }' "$log") \
    || fail "no annotation count for the $run run"
  [ "$pins" -gt 0 ] || fail "no driver pins counted in the $run run"
  percent=$(awk -v a="$annotated" -v p="$pins" 'BEGIN { printf "%.1f", 100 * a / p }')
  total[$run]=$(awk -v run="$run" '$1 == "idle_power:" && $2 == run && $3 == "total_w" { printf "%.3f", $4 * 1000 }' "$log")
  macro[$run]=$(awk -v run="$run" '$1 == "idle_power:" && $2 == run && $3 == "macro_w" { printf "%.3f", $4 * 1000 }' "$log")
  power[$run]=$(awk -v t="${total[$run]}" -v m="${macro[$run]}" 'BEGIN { printf "%.3f", t - m }')
  share=$(awk -v t="${total[$run]}" -v m="${macro[$run]}" 'BEGIN { if (t > 0) printf "%.1f", 100 * m / t; else print "0.0" }')
  echo "idle_power: $run ${power[$run]} mW in standard cells, ${total[$run]} mW in all, ${macro[$run]} mW ($share%) in the SRAM macros"
  echo "idle_power: $run $annotated of $pins pins ($percent%) annotated from the simulation"
  awk -v p="$percent" -v f="$annotation_floor" 'BEGIN { exit !(p >= f) }' \
    || fail "the $run run annotated only $percent% of the pins, below $annotation_floor%"
done
[ $status -eq 0 ] || fail "a power run stopped, see $out/*.power.log"

ratio=$(awk -v i="${power[idle]}" -v w="${power[workload]}" 'BEGIN { if (w <= 0) exit 1; printf "%.4f", i / w }') \
  || fail "the workload power is not positive"
echo "idle_power: standard cells idle ${power[idle]} mW over workload ${power[workload]} mW, ratio $ratio"
if awk -v r="$ratio" -v l="$ratio_limit" 'BEGIN { exit !(r <= l) }'; then
  echo "idle_power: PASS, ratio $ratio within $ratio_limit"
else
  fail "ratio $ratio above $ratio_limit"
fi
