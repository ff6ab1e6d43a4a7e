#!/bin/bash
# Runs one check session under a time limit and prints its figures. With
# --expect REGEX it passes only when the check fails on its own terms and its
# output matches REGEX, which is how the bad inputs are run.
#   run.sh [--expect REGEX] LOG COMMAND...
expect=""
if [ "$1" = "--expect" ]; then
  expect=$2
  shift 2
fi
log=$1
shift
limit=${STA_TIMEOUT:-3600}
mkdir -p "$(dirname "$log")"

start=$SECONDS
timeout "$limit" "$@" > "$log" 2>&1
status=$?
elapsed=$((SECONDS - start))

grep -v -e '^Warning ' "$log"
if [ $status -eq 124 ]; then
  echo "FAIL: timed out after $limit s"
elif [ $status -ne 0 ] && ! grep -q '^FAIL: ' "$log"; then
  echo "FAIL: the session stopped with status $status before a verdict"
fi
echo "($elapsed s, log $log)"

verdict=none
if [ $status -eq 0 ] && grep -q '^PASS: ' "$log" && ! grep -q '^FAIL: ' "$log"; then
  verdict=pass
elif [ $status -eq 1 ] && grep -q '^FAIL: ' "$log"; then
  verdict=fail
fi

if [ -z "$expect" ]; then
  [ $verdict = pass ]
  exit
fi

# Bad input
if [ $verdict = fail ] && grep -v -e '^Warning ' "$log" | grep -q -E -- "$expect"; then
  echo "rejected as expected ($expect)"
  exit 0
elif [ $verdict = fail ]; then
  echo "rejected, but not for the expected reason ($expect)"
else
  echo "not rejected"
fi
exit 1
