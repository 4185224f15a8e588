#!/usr/bin/env bash
# Hand-off view read-back
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
views=
odb=
only=
case_awk=
out=${VIEWS_CHECK_OUT:-$root/build/ulcl/views_check}
corners=${VIEWS_CHECK_CORNERS:-SS TT FF}
modes="func shift"
all_checks="files lef liberty netlist sdc spef"
threads=4

fail() {
  echo "views_check: FAIL, cannot run: $*"
  exit 1
}

usage="usage: views_check.sh VIEWS_DIR ODB [--only CHECK] [--case AWK]"
while [ $# -gt 0 ]; do
  case "$1" in
    --only) only=${2:-}; [ -n "$only" ] || fail "$usage"; shift 2 ;;
    --case) case_awk=${2:-}; [ -n "$case_awk" ] || fail "$usage"; shift 2 ;;
    -*) fail "$usage" ;;
    *)
      if [ -z "$views" ]; then
        views=$1
      elif [ -z "$odb" ]; then
        odb=$1
      else
        fail "$usage"
      fi
      shift ;;
  esac
done

# Check the tools and inputs
for tool in openroad sta timeout awk grep sha256sum; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -n "$views" ] && [ -n "$odb" ] || fail "$usage"
[ -d "$views" ] || fail "views folder $views not found"
[ -r "$odb" ] || fail "$odb not readable"
checks=${only:-$all_checks}
for check in $checks; do
  [[ " $all_checks " == *" $check "* ]] || fail "unknown check $check, one of $all_checks"
done
if [ -n "$case_awk" ]; then
  [ -n "$only" ] && [ "$(wc -w <<<"$only")" -eq 1 ] || fail "--case needs --only with one check"
  [ -r "$case_awk" ] || fail "$case_awk not readable"
  case_awk=$(realpath "$case_awk")
fi
views=$(realpath "$views")
odb=$(realpath "$odb")

rm -rf "$out"
mkdir -p "$out/case"
echo "views_check: views $views"
echo "views_check: database $odb"

# Find a view, or its bad copy when a case applies to it
view() {
  if [ -e "$out/case/$1" ]; then
    echo "$out/case/$1"
  else
    echo "$views/$1"
  fi
}

# Write the bad copies of the views that the case changes
if [ -n "$case_awk" ]; then
  case $only in
    files | lef) targets="ulcl.lef" ;;
    liberty) targets=$(for corner in $corners; do echo "ulcl_$corner.lib"; done) ;;
    netlist) targets="ulcl.v" ;;
    sdc) targets=$(for mode in $modes; do echo "ulcl_$mode.sdc"; done) ;;
    spef) targets=$(for corner in $corners; do echo "ulcl_$corner.spef"; done) ;;
  esac
  for target in $targets; do
    [ -r "$views/$target" ] || fail "$views/$target not readable"
    awk -f "$case_awk" "$views/$target" > "$out/case/$target" || fail "case $case_awk failed on $target"
    if cmp -s "$views/$target" "$out/case/$target"; then
      fail "case $case_awk left $target unchanged"
    fi
    echo "views_check: case $(basename "$case_awk") applied to $target"
  done
fi

# Run one read-back step and keep its verdict
failed_steps=()
run_step() {
  local name=$1 tool=$2 script=$3
  shift 3
  local start=$SECONDS
  env "$@" VIEWS_CHECK_RTL="$root/rtl/ulcl.sv" \
    timeout 1200 "$tool" -no_init -no_splash -exit -threads $threads "$root/scripts/$script" \
    > "$out/$name.log" 2>&1
  local status=$?
  grep '^views_check: ' "$out/$name.log"
  if [ $status -ne 0 ] || ! grep -q '^views_check: .* PASS$' "$out/$name.log"; then
    grep -q '^views_check: .* FAIL' "$out/$name.log" \
      || echo "views_check: $name FAIL, stopped without a verdict (status $status), see $out/$name.log"
    failed_steps+=("$name")
  fi
  echo "views_check: $name took $((SECONDS - start)) s"
}

# Give a check its verdict from the steps that failed since it began
verdicts=()
judge() {
  local check=$1 before=$2
  if [ ${#failed_steps[@]} -gt "$before" ]; then
    echo "views_check: check $check FAIL"
    verdicts+=("$check")
  else
    echo "views_check: check $check PASS"
  fi
}

for check in $checks; do
  before=${#failed_steps[@]}
  case $check in
    files)
      # Compare every view with the manifest that views.sh wrote
      manifest=$views/manifest.txt
      expected="ulcl.gds ulcl.lef ulcl.v ulcl_physical.v"
      for mode in $modes; do expected="$expected ulcl_$mode.sdc"; done
      for corner in SS TT FF; do expected="$expected ulcl_$corner.lib ulcl_$corner.spef"; done
      problems=()
      if [ ! -r "$manifest" ]; then
        problems+=("manifest $manifest missing")
      else
        listed=" "
        while read -r name bytes sum; do
          if ! [[ "$name" =~ ^ulcl[A-Za-z0-9_]*\.[a-z]+$ && "$bytes" =~ ^[0-9]+$ && "$sum" =~ ^[0-9a-f]{64}$ ]]; then
            problems+=("unparsed manifest line '$name $bytes $sum'")
            continue
          fi
          listed="$listed$name "
          file=$(view "$name")
          if [ ! -r "$file" ]; then
            problems+=("$name missing")
          elif [ "$(stat -c %s "$file")" != "$bytes" ] || [ "$(sha256sum "$file" | cut -d' ' -f1)" != "$sum" ]; then
            problems+=("$name differs from the manifest")
          fi
        done < <(sed -n '/^file  *bytes  *sha256$/,$p' "$manifest" | tail -n +2)
        for name in $expected; do
          [[ "$listed" == *" $name "* ]] || problems+=("$name not in the manifest")
        done
        gds=$(view ulcl.gds)
        if [ -r "$gds" ] && [ "$(head -c 4 "$gds" | od -An -tx1 | tr -d ' \n')" != "00060002" ]; then
          problems+=("ulcl.gds does not begin with a GDSII header")
        fi
      fi
      for problem in "${problems[@]}"; do
        echo "views_check: files: $problem"
      done
      echo "views_check: files $(wc -w <<<"$expected") views expected, ${#problems[@]} problems"
      [ ${#problems[@]} -eq 0 ] || failed_steps+=("files")
      ;;
    lef)
      # Take the database's pins from the pin table script, then read the abstract fresh
      echo "views_check: lef writing the database's pin table"
      PIN_TABLE_ODB="$odb" PIN_TABLE_OUT="$out/pins_database.txt" \
        timeout 1200 openroad -no_init -no_splash -exit -threads $threads "$root/scripts/pin_table.tcl" \
        > "$out/lef_pins.log" 2>&1
      status=$?
      grep '^pin_table: ' "$out/lef_pins.log" | sed 's/^/views_check: lef /'
      [ $status -eq 0 ] && [ -s "$out/pins_database.txt" ] \
        || echo "views_check: lef FAIL, cannot run: no pin table from $odb (status $status), see $out/lef_pins.log"
      run_step lef openroad views_check_lef.tcl VIEWS_CHECK_LEF="$(view ulcl.lef)" VIEWS_CHECK_PINS="$out/pins_database.txt"
      ;;
    liberty)
      # Read each corner's model on its own
      for corner in $corners; do
        run_step "liberty_$corner" sta views_check_liberty.tcl VIEWS_CHECK_LIB="$(view "ulcl_$corner.lib")" VIEWS_CHECK_CORNER="$corner"
      done
      ;;
    netlist)
      # Link the netlist to the Liberty, and the physical netlist to the LEF
      run_step netlist sta views_check_netlist.tcl VIEWS_CHECK_NETLIST="$(view ulcl.v)"
      run_step netlist_physical openroad views_check_physical.tcl VIEWS_CHECK_NETLIST="$(view ulcl_physical.v)"
      ;;
    sdc)
      # Read each mode's constraints on the netlist
      for mode in $modes; do
        run_step "sdc_$mode" sta views_check_sdc.tcl VIEWS_CHECK_NETLIST="$(view ulcl.v)" \
          VIEWS_CHECK_SDC="$(view "ulcl_$mode.sdc")" VIEWS_CHECK_MODE="$mode"
      done
      ;;
    spef)
      # Annotate each corner's extraction on the netlist
      for corner in $corners; do
        run_step "spef_$corner" sta views_check_spef.tcl VIEWS_CHECK_NETLIST="$(view ulcl.v)" \
          VIEWS_CHECK_SPEF="$(view "ulcl_$corner.spef")" VIEWS_CHECK_CORNER="$corner"
      done
      ;;
  esac
  judge "$check" "$before"
done

# Verdict
if [ ${#verdicts[@]} -eq 0 ]; then
  echo "views_check: PASS ($checks)"
  exit 0
fi
echo "views_check: FAIL ${verdicts[*]}"
exit 1
