#!/usr/bin/env bash
# Expected failure of a check
# Passes only when the command exits non-zero and prints the expected verdict, so a
# command that cannot run at all is not taken for a detected fault.
set -u

expected="$1"
shift
echo "expect_failure: running $*"
output=$("$@" 2>&1)
status=$?
echo "$output"
if [ "$status" -eq 0 ]; then
  echo "expect_failure: FAIL, the check passed a bad input"
  exit 1
fi
if ! grep -qF "$expected" <<<"$output"; then
  echo "expect_failure: FAIL, the check stopped (status $status) without the verdict '$expected'"
  exit 1
fi
echo "expect_failure: PASS, the bad input was rejected"
