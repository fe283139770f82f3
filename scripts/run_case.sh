#!/bin/bash
# Run an own check on its bad case, which it must fail for the stated reason
set -u
name=$1
log=$2
reason=$3
shift 3
mkdir -p "$(dirname "$log")"
echo "$name: bad case, log $log"

timeout 600 "$@" > "$log" 2>&1
status=$?
grep -E "^($name: |CHECK $name )" "$log"
verdict=$(grep -E "^CHECK $name " "$log" | tail -1)

# Judge the failure, not only the exit
if [ "$status" -eq 0 ]; then
    echo "CASE $name FAIL the check passed its bad case"
    exit 1
fi
if [[ $verdict != "CHECK $name FAIL "* ]]; then
    echo "CASE $name FAIL the check exited with $status but printed no failing verdict"
    exit 1
fi
if ! grep -qE -- "$reason" <<< "$verdict"; then
    echo "CASE $name FAIL the check failed for another reason than \"$reason\""
    exit 1
fi
echo "CASE $name PASS the check failed its bad case for the right reason"
