#!/bin/sh
# usage: expect_fail.sh NAME PATTERN LOG COMMAND...
# Passes only when COMMAND fails and its output holds PATTERN, so that a bad input is refused for its fault.
name=$1
pattern=$2
log=$3
shift 3
mkdir -p "$(dirname "$log")"
if "$@" >"$log" 2>&1; then
  grep -h "^check-" "$log"
  echo "$name: FAIL, the check passed a broken input, see $log"
  exit 1
fi
grep -h "^check-\|^fault:" "$log"
if ! grep -q -- "$pattern" "$log"; then
  echo "$name: FAIL, the check failed without '$pattern', see $log"
  exit 1
fi
echo "$name: PASS, the check refused the broken input ('$pattern')"
