#!/usr/bin/env bash
# Clock tree report at every corner
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
odb=${1:-${CLOCK_ODB:-}}
out=${CLOCK_OUT:-$root/build/clock_report}
report=${CLOCK_REPORT:-$out/clock_report.txt}
corners=${CLOCK_CORNERS:-SS TT FF}
judge=${CLOCK_JUDGE:-1}

fail() {
  echo "clock_report: FAIL, $*"
  exit 1
}

# Check the tools and inputs
for tool in openroad timeout awk; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -n "$odb" ] || fail "usage: clock_report.sh TREE_ODB (or set CLOCK_ODB)"
[ -r "$odb" ] || fail "$odb not readable"
[ -z "${CLOCK_CASE:-}" ] || [ -r "$CLOCK_CASE" ] || fail "$CLOCK_CASE not readable"
case " $corners " in
  *" SS "*) ;;
  *) fail "the corners ($corners) leave out SS, where the targets are judged" ;;
esac

rm -rf "$out"
mkdir -p "$out" "$(dirname "$report")"

# Run each corner in a session of its own
broken=()
for corner in $corners; do
  echo "clock_report: corner $corner"
  start=$SECONDS
  CLOCK_ODB=$(realpath "$odb") CLOCK_CORNER=$corner CLOCK_REPORT="$out/$corner.txt" CLOCK_JUDGE=0 \
    CLOCK_CASE=${CLOCK_CASE:+$(realpath "$CLOCK_CASE")} \
    timeout 300 openroad -no_init -no_splash -exit -threads 3 "$root/scripts/clock_report.tcl" \
    > "$out/$corner.log" 2>&1
  status=$?
  grep '^clock_report: \|^clock case: \|^  \(pass\|FAIL\|meets\|misses\) ' "$out/$corner.log" | grep -v CLOCK_JUDGE
  if [ "$status" -ne 0 ] || ! grep -q "^clock_report: $corner measured" "$out/$corner.log" \
      || [ ! -s "$out/$corner.tsv" ]; then
    echo "clock_report: corner $corner did not complete (status $status), see $out/$corner.log"
    broken+=("$corner")
  fi
  echo "clock_report: corner $corner took $((SECONDS - start)) s"
done

# Combine the corners
{
  echo "Clock tree report, corners $corners"
  echo
  echo "Database  $(realpath "$odb")"
  [ -z "${CLOCK_CASE:-}" ] || echo "Case      $CLOCK_CASE"
  echo
  echo "Figures in ps, judged at SS. Each corner's own report gives the sink tables."
  echo
  awk -F'\t' -v corners="$corners" '
    BEGIN { count = split(corners, order, " ") }
    $1 == "figure" && $3 !~ /count$/ { value[$3, $2] = $4; if (!($3 in seen)) { seen[$3] = 1; names[++n] = $3 } }
    $1 == "macro" { arrival[$3, $2] = $5; gate[$3] = $6; if (!($3 in known)) { known[$3] = 1; macros[++m] = $3 } }
    END {
      printf "  %-26s", "figure"
      for (i = 1; i <= count; i++) printf " %8s", order[i]
      printf "\n"
      for (j = 1; j <= n; j++) {
        printf "  %-26s", names[j]
        for (i = 1; i <= count; i++) printf " %8s", ((names[j], order[i]) in value) ? sprintf("%.1f", value[names[j], order[i]]) : "-"
        printf "\n"
      }
      printf "\nSRAM clock arrivals (pin plus internal latency)\n\n"
      printf "  %-50s", "instance"
      for (i = 1; i <= count; i++) printf " %8s", order[i]
      printf "  %s\n", "gate"
      for (j = 1; j <= m; j++) {
        printf "  %-50s", macros[j]
        for (i = 1; i <= count; i++) printf " %8s", ((macros[j], order[i]) in arrival) ? sprintf("%.1f", arrival[macros[j], order[i]]) : "-"
        printf "  %s\n", gate[macros[j]]
      }
    }' $(for corner in $corners; do [ -s "$out/$corner.tsv" ] && echo "$out/$corner.tsv"; done) /dev/null
  echo
  echo "The SRAM views are typical only, so their arrivals at SS and FF are estimates."
  echo "The per-sink arrivals of each corner are in $out/CORNER.tsv."
} > "$report"
echo "clock_report: combined report in $report"

# Verdict
[ ${#broken[@]} -eq 0 ] || fail "corners ${broken[*]} did not complete"
verdicts=$(awk -F'\t' '$1 == "verdict" && $2 == "SS"' "$out/SS.tsv" | wc -l)
[ "$verdicts" -eq 5 ] || fail "expected 5 verdicts at SS, found $verdicts"
failed=$(awk -F'\t' '$1 == "verdict" && $2 == "SS" && $6 == "FAIL" { printf "%s%s", sep, $3; sep = " " }' "$out/SS.tsv")
if [ -z "$failed" ]; then
  echo "clock_report: PASS" | tee -a "$report"
  exit 0
fi
echo "clock_report: FAIL $failed" | tee -a "$report"
if [ "$judge" = "0" ]; then
  echo "clock_report: CLOCK_JUDGE=0, so the verdict does not fail the run"
  exit 0
fi
exit 1
