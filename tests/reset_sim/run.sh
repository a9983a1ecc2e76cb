#!/bin/sh
# Reset simulation verdict
# usage: run.sh pass LOG COMMAND...  or  run.sh fail LOG EXPECTED_TEXT COMMAND...
expect=$1
log=$2
shift 2
if [ "$expect" = fail ]; then
    wanted=$1
    shift
fi
mkdir -p "$(dirname "$log")"

# Run the simulation and show its own report lines
start=$(date +%s)
"$@" > "$log" 2>&1
status=$?
seconds=$(($(date +%s) - start))
grep -E "reset: " "$log" | sed -E 's/^.*(reset: )/\1/'

# Judge the run by its exit status and its closing line
if [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && grep -q "^reset: PASS" "$log"; then
        echo "reset: passed in ${seconds} s (log $log)"
        exit 0
    fi
    echo "reset: FAIL simulation exited $status after ${seconds} s without a clean pass (log $log)"
    exit 1
fi
if [ $status -ne 0 ] && [ $status -ne 124 ] && grep -q "reset: FAIL.*$wanted" "$log"; then
    echo "reset: bad input failed as expected ('$wanted'), exit $status after ${seconds} s (log $log)"
    exit 0
fi
echo "reset: FAIL bad input was not caught as '$wanted', exit $status after ${seconds} s (log $log)"
exit 1
