#!/bin/bash
# Runs one simulation and prints one PASS or FAIL line for it
# Usage: run.sh NAME LOG COMMAND...
name=$1
log=$2
shift 2

timeout 1200 "$@" > "$log" 2>&1
status=$?

if [ $status -eq 0 ] && grep -q '^PASS' "$log" && ! grep -q -E '^(ERROR|FAIL)' "$log"; then
    echo "PASS $name"
else
    echo "FAIL $name (exit $status, log $log)"
    grep -E '^(ERROR|FAIL)|%Error' "$log" | head -5 | sed 's/^/    /'
fi
