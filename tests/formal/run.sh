#!/bin/sh
# Capture FIFO proof
# usage: run.sh SOURCE WORK [TASK...]
source=$(cd "$1" && pwd) || exit 1
mkdir -p "$2" || exit 1
work=$(cd "$2" && pwd)
shift 2
tasks=${*:-prove_addr2 cover_addr2}
jobs=${FORMAL_JOBS:-2}

# Hold the harness's copy of the FIFO resets to the design's
echo "formal: reset lines of the harness against rtl/capture.sv"
design=$(grep -E '^ *assign (write|read)_rst = ' "$source/rtl/capture.sv")
harness=$(grep -E '^ *assign (write|read)_rst = ' "$source/tests/formal/capture_fifo_tb.sv")
if [ -z "$design" ] || [ "$design" != "$harness" ]; then
    echo "formal: FAIL the harness's reset lines differ from rtl/capture.sv"
    echo "$design"
    echo "$harness"
    exit 1
fi

# Run the tasks, at most $jobs at a time, and show their progress
echo "formal: $tasks ($jobs at a time)"
start=$(date +%s)
cd "$source/tests/formal" || exit 1
sby -f -j "$jobs" --prefix "$work/fifo" capture_fifo.sby $tasks > "$work/sby.log" 2>&1 &
sby_pid=$!
tail -n +1 -f "$work/sby.log" --pid=$sby_pid \
    | grep --line-buffered -E 'Reached cover|Unreached|DONE \(|summary: engine' \
    | while IFS= read -r line; do
    task=$(echo "$line" | sed -E 's/^[^[]*\[[^]]*\/fifo_([a-z0-9_]+)\].*/\1/')
    case $line in
    *"Reached cover"*)
        place=$(echo "$line" | sed -E 's/.* in step ([0-9]+) at .*: ([^:]+):([0-9]+)\..*/\1 \2 \3/')
        set -- $place
        echo "formal: $task reached at step $1: $(sed -n "${3}p" "$2" | sed -E 's/^ +//')"
        ;;
    *)
        echo "formal: $task ${line#*] }"
        ;;
    esac
done
wait $sby_pid

# Name each failed assertion by its source line
grep -E 'failed assertion .* at [^ ]+ step' "$work/sby.log" \
    | sed -E 's/.*\/fifo_([a-z0-9_]+)\].* at ([^:]+):([0-9]+)\.[^ ]* step ([0-9]+).*/\1 \2 \3 \4/' \
    | sort -u | while read -r task file line step; do
    text=$(sed -n "${line}p" "$file" | sed -E 's/^ +//')
    echo "formal: $task failed at step $step: $text ($file:$line)"
done

# Accept nothing but a pass of every task
failed=0
for task in $tasks; do
    status=$(ls "$work/fifo_$task" 2>/dev/null | grep -E '^(PASS|FAIL|ERROR|UNKNOWN|TIMEOUT)$')
    echo "formal: $task ${status:-NO STATUS}"
    [ "$status" = PASS ] || failed=$((failed + 1))
done
echo "formal: $(( $(date +%s) - start )) s, log in $work/sby.log"
if [ $failed -ne 0 ]; then
    echo "formal: FAIL"
    exit 1
fi
echo "formal: PASS"
