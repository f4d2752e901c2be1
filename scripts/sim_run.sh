#!/bin/bash
# One simulation under a time limit, judged by its exit status and verdict line
set -uo pipefail

name=$1
log=$2
expect=$3
shift 3
limit=${SIM_RUN_TIMEOUT:-1800}

start=$(date +%s)
timeout "$limit" "$@" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

passed=$(grep -c "^$name SIM PASS" "$log")
failed=$(grep -c "^$name SIM FAIL" "$log")
if [ "$status" -eq 124 ]; then
  outcome="timed out after $limit s"
elif [ "$status" -eq 0 ] && [ "$passed" -eq 1 ] && [ "$failed" -eq 0 ]; then
  outcome=pass
elif [ "$status" -ne 0 ] && [ "$failed" -eq 1 ] && [ "$passed" -eq 0 ]; then
  outcome=fail
else
  outcome="ended with status $status and no verdict line"
fi

grep -E "^(ERROR|chain|MBIST done|fail bits|data buses|  prod_credit)" "$log" | head -40
echo "run time $seconds s, log $log"

if [ "$expect" = pass ]; then
  if [ "$outcome" = pass ]; then
    grep "^$name SIM PASS" "$log"
    exit 0
  fi
  if [ "$outcome" = fail ]; then
    grep "^$name SIM FAIL" "$log"
  else
    echo "$name SIM FAIL: $outcome"
  fi
  exit 1
fi

# A failing case passes only when the testbench itself reports the failure
if [ "$outcome" = fail ]; then
  echo "$name SIM FAILING CASE PASS: rejected as it must be ($(grep -m 1 '^ERROR' "$log"))"
  exit 0
fi
if [ "$outcome" = pass ]; then
  echo "$name SIM FAIL: the failing case passed"
else
  echo "$name SIM FAIL: failing case $outcome"
fi
exit 1
