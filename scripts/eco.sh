#!/bin/bash
# ECO on the routed base database (flow/eco.tcl), one OpenROAD session a step:
# hold_func, hold_shift, setup, route (the Makefile puts clock first with the
# latency tree), or the steps that ECO_STEPS names (fix,
# fix_route for the fix round on the eco variant's final database); then the
# flow's final report and GDS steps on the result. A step is redone only when the content of its inputs
# changed: each output has a .sha1 file with the digest of what made it.
#
#   scripts/eco.sh          (from the Makefile, which sets ORFS_RUN and the folders)
#
# ORFS_RUN  the flow's make command line, without the target
# ECO_BASE  results folder of the variant the ECO starts from
# ECO_DIR   results folder of the ECO's own variant
# ECO_STEPS the steps, in order; the last one routes and writes 6_1_fill.odb
# ECO_BASE_SDC  the base variant's constraints file (6_final.sdc)
set -euo pipefail
: "${ORFS_RUN:?}" "${ECO_BASE:?}" "${ECO_DIR:?}"
here=$(cd "$(dirname "$0")/.." && pwd)
export ULCL_ECO_HOLD_MARGIN=${ULCL_ECO_HOLD_MARGIN:-15}
# Setup slack at SS (ps) under which the fix step lists a net for the hold
# steps after it to leave alone
export ULCL_ECO_SETUP_GUARD=${ULCL_ECO_SETUP_GUARD:-100}
ECO_STEPS=${ECO_STEPS:-hold_func hold_shift setup route}
ECO_BASE_SDC=${ECO_BASE_SDC:-6_final.sdc}
last=${ECO_STEPS##* }
mkdir -p "$ECO_DIR"

digest() { sha1sum "$@" | awk '{print $1}' | sha1sum | awk '{print $1}'; }

scripts_digest=$(cd "$here" && { digest flow/eco.tcl flow/spef_drop.awk flow/ulcl.sdc flow/ulcl_func.sdc flow/ulcl_shift.sdc flow/route_congestion.tcl flow/clock_wires.tcl flow/eco_unblock.tcl; echo "margin $ULCL_ECO_HOLD_MARGIN guard $ULCL_ECO_SETUP_GUARD"; } | sha1sum | awk '{print $1}')
base_digest=$(digest "$ECO_BASE/6_final.odb" "$ECO_BASE/$ECO_BASE_SDC" "$ECO_BASE/6_final.spef")

input=$base_digest
prev=
for step in $ECO_STEPS; do
  if [ "$step" = "$last" ]; then out=$ECO_DIR/6_1_fill.odb; else out=$ECO_DIR/6_0_eco_$step.odb; fi
  want=$(printf '%s %s %s\n' "$step" "$input" "$scripts_digest" | sha1sum | awk '{print $1}')
  if [ -s "$out" ] && [ -s "$out.sha1" ] && [ "$(cat "$out.sha1")" = "$want" ]; then
    echo "eco: $step is current ($out)"
  else
    rm -f "$out" "$out.sha1" "$ECO_DIR/6_final.odb" "$ECO_DIR/6_final.gds" "$ECO_DIR/6_final.gds.sha1"
    echo "eco: running $step"
    for attempt in 1 2 3 4; do
      if eval "$ORFS_RUN ULCL_ECO_BASE=$ECO_BASE ULCL_ECO_STEP=$step ULCL_ECO_STEPS=\"$ECO_STEPS\" ULCL_ECO_BASE_SDC=$ECO_BASE_SDC RUN_SCRIPT=$here/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_$step run"; then
        break
      fi
      # Route again with the nets around each pin that had no access point
      log=${ECO_DIR/\/results\//\/logs\/}/6_0_eco_$step.log
      pins=$(grep -ho 'DRT-1231\] Pin [^ ]* does not have access point' "$log" 2>/dev/null | awk '{print $3}' || true)
      if [ "${step%route}" = "$step" ] || [ -z "$pins" ] || [ "$attempt" = 4 ]; then
        echo "eco: $step failed" >&2
        exit 1
      fi
      echo "eco: $step attempt $attempt stopped at pins without access: $pins"
      ECO_UNBLOCK_ODB=$ECO_DIR/6_0_eco_$prev.odb ECO_UNBLOCK_PINS="$pins" ECO_UNBLOCK_OUT=$ECO_DIR/6_0_eco_${step}_unblock.txt \
        openroad -no_init -no_splash -exit "$here/flow/eco_unblock.tcl"
      cat "$ECO_DIR/6_0_eco_${step}_unblock.txt" >> "$ECO_DIR/6_0_eco_${prev}_neighbour_nets.txt"
    done
    if [ ! -s "$out" ]; then
      echo "eco: $step wrote no $out" >&2
      exit 1
    fi
    echo "$want" > "$out.sha1"
  fi
  input=$(digest "$out")
  prev=$step
done

want=$(digest "$ECO_DIR/6_1_fill.odb")
if [ -s "$ECO_DIR/6_final.gds" ] && [ -s "$ECO_DIR/6_final.gds.sha1" ] && [ "$(cat "$ECO_DIR/6_final.gds.sha1")" = "$want" ]; then
  echo "eco: final report and GDS are current"
else
  rm -f "$ECO_DIR/6_final.odb" "$ECO_DIR/6_final.gds"
  eval "$ORFS_RUN do-6_report do-gds"
  test -s "$ECO_DIR/6_final.gds"
  echo "$want" > "$ECO_DIR/6_final.gds.sha1"
fi
