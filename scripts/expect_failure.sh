#!/usr/bin/env bash
# Usage: expect_failure.sh NAME LOG COMMAND [ARGS...]
# Runs a project check on a planted bad input. It succeeds only when the check
# exits non-zero and prints a FAIL or ERROR line, so a check that passes the
# bad input, or stops without saying why, fails the self-test.
set -u
name=$1
log=$2
shift 2

mkdir -p "$(dirname "$log")"
"$@" > "$log" 2>&1
status=$?

if [ "$status" -eq 0 ]; then
  echo "SELFTEST $name: FAIL: the check passed the bad input (log $log)"
  exit 1
fi
if ! grep -q -E "FAIL|ERROR" "$log"; then
  echo "SELFTEST $name: FAIL: the check stopped with exit $status but printed no FAIL or ERROR line (log $log)"
  tail -5 "$log"
  exit 1
fi
echo "SELFTEST $name: PASS: the check failed the bad input with exit $status"
grep -E "FAIL|ERROR" "$log" | head -3 | sed 's/^/  /'
