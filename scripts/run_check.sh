#!/bin/bash
# Run one own check with its log, and hold it to its verdict line
set -u -o pipefail
name=$1
log=$2
shift 2
mkdir -p "$(dirname "$log")"
echo "$name: running, log $log"

timeout 1500 "$@" 2>&1 | tee "$log" | grep --line-buffered -E "^($name: |CHECK $name )"
status=${PIPESTATUS[0]}
if [ "$status" -eq 124 ]; then
    echo "CHECK $name FAIL - timed out after 1500 s"
    exit 1
fi

# A check passes only with exit 0 and a last verdict of PASS
verdict=$(grep -E "^CHECK $name (PASS|FAIL)( |$)" "$log" | tail -1)
if [ -z "$verdict" ]; then
    echo "CHECK $name FAIL - no verdict line, exit $status"
    exit 1
fi
if [[ $verdict == "CHECK $name PASS "* ]]; then
    if [ "$status" -ne 0 ]; then
        echo "CHECK $name FAIL - exit $status after a passing verdict"
        exit 1
    fi
    exit 0
fi
exit 1
