#!/bin/bash
# The first path of five of sign-off's timing reports, for a run record
#
#   scripts/report_paths.sh SIGNOFF_DIR "RUN (how it was made)" [VARIANT] > runs/reports/RUN-paths.txt
#
# SIGNOFF_DIR is the --out folder of `signoff run` (build/ulcl/signoff for
# `make signoff`). Fails if a report is missing or holds no path.
set -euo pipefail
d=${1:?signoff folder}
desc=${2:?run description}
variant=${3:-fix}
echo "Worst paths of run $desc, from signoff run signoff/ulcl.toml -D variant=$variant on the"
echo "routed database with extracted parasitics, 5% OCV: the first path of timing/func/SS/setup.rpt, timing/func/FF/setup.rpt,"
echo "timing/func/FF/hold.rpt, timing/func/SS/hold.rpt and timing/shift/FF/hold.rpt."
echo "Excerpt written by scripts/report_paths.sh."
for r in func/SS/setup func/FF/setup func/FF/hold func/SS/hold shift/FF/hold; do
  f=$d/timing/$r.rpt
  test -s "$f" || { echo "report_paths: missing $f" >&2; exit 1; }
  echo
  echo "== $r"
  path=$(awk '/^Startpoint:/{n++} n==1{print} n==2{exit} /slack \(/{if(n==1){exit}}' "$f")
  grep -q "slack (" <<<"$path" || { echo "report_paths: no path with a slack line in $f" >&2; exit 1; }
  printf '%s\n' "$path"
done
