#!/usr/bin/env bash
# Four-state reset check
#
# Runs the RTL in Icarus from an unknown start with both orders of reset
# release, and fails if any control output is unknown once reset has acted.
# With a patch file as argument, the check runs on a patched copy of the RTL.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${FOURSTATE_OUT:-$root/build/fourstate}
patch_file=${1:-}

command -v iverilog >/dev/null || { echo "fourstate: FAIL, iverilog not found"; exit 1; }
command -v vvp >/dev/null || { echo "fourstate: FAIL, vvp not found"; exit 1; }

rm -rf "$out"
mkdir -p "$out/rtl"
cp "$root"/rtl/*.sv "$out/rtl/"

# Apply the bad input, if any
if [ -n "$patch_file" ]; then
  echo "fourstate: applying $patch_file"
  (cd "$out" && patch -p1 --quiet < "$patch_file")
fi

# Build with the package first
echo "fourstate: building"
sources=("$out/rtl/ulcl_pkg.sv")
for file in "$out"/rtl/*.sv; do
  [ "$(basename "$file")" = ulcl_pkg.sv ] || sources+=("$file")
done
iverilog -g2012 -o "$out/fourstate.vvp" -s fourstate_tb "${sources[@]}" \
  "$root"/models/*.v "$root/tb/fourstate_tb.sv" > "$out/build.log" 2>&1 \
  || { cat "$out/build.log"; echo "fourstate: FAIL, build error"; exit 1; }

# Run both release orders
status=0
for order in 0 1; do
  log="$out/order$order.log"
  timeout 300 vvp -n "$out/fourstate.vvp" +order=$order > "$log" 2>&1 || true
  cat "$log"
  grep -q "^fourstate: PASS" "$log" || status=1
done

if [ $status -ne 0 ]; then
  echo "fourstate: FAIL"
  exit 1
fi
echo "fourstate: PASS, both release orders"
