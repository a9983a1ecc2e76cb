#!/bin/sh
# Switch-over measurement on made-up traces
cd "$(dirname "$0")/.." || exit 1
cases=tests/cases/switch_over
work=${SWITCH_DIR:-build/switch_over}/test
passed=0
failed=0
mkdir -p "$work"

# Measure the unedited trace, which must pass
echo "test: good (two switches, no fault)"
if python3 tools/switch_over.py --log $cases/good.log --build "$work/good" > "$work/good.out" 2>&1 \
        && grep -q "^switch-over: PASS" "$work/good.out"; then
    passed=$((passed + 1))
else
    failed=$((failed + 1))
    echo "test: FAIL the unedited trace did not pass"
    grep "FAIL" "$work/good.out"
fi

# Apply one case to a copy of the trace, measure it and look for its failure line
expect_failure() {
    name=$1
    wanted=$2
    echo "test: $name ($(sed -n 1p $cases/$name.sed | sed 's/^# //'))"
    sed -E -f "$cases/$name.sed" $cases/good.log > "$work/$name.log"
    changed=$(diff $cases/good.log "$work/$name.log" | grep -c '^[<>]')
    if [ "$changed" -lt 1 ] || [ "$changed" -gt 2 ]; then
        failed=$((failed + 1))
        echo "test: FAIL $cases/$name.sed changed $changed lines, not one or two"
        return
    fi
    python3 tools/switch_over.py --log "$work/$name.log" --build "$work/$name" > "$work/$name.out" 2>&1
    status=$?
    grep "FAIL" "$work/$name.out"
    if [ $status -ne 0 ] && grep -Eq "^switch-over: FAIL $wanted" "$work/$name.out"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        echo "test: FAIL expected exit 1 and 'switch-over: FAIL $wanted', got exit $status"
    fi
}

expect_failure narrow_phase "high phase of 300 ps at 47.782 ns is narrower than smp_a_clk's 508 ps"
expect_failure lost_word "1 word lost ahead of 000000a00000000b"
expect_failure repeated_word "word 000000a0000000145a5a5a5a00026aac left twice"

# Judge the trace as an annotated run, with a made-up timing-check report and list of crossing registers
annotated() {
    python3 tools/switch_over.py --log "$1" --build "$work/$2" --timing-checks "$3" --crossings "$4" \
        --phase-reference root > "$work/$2.out" 2>&1
}

echo "test: annotated good (violations while the power-up resets are held, and later on a crossing register)"
if annotated $cases/good.log annotated_good $cases/timing_checks.txt $cases/crossings.txt \
        && grep -q "^switch-over: PASS" "$work/annotated_good.out"; then
    passed=$((passed + 1))
else
    failed=$((failed + 1))
    echo "test: FAIL the annotated good case did not pass"
    grep "FAIL" "$work/annotated_good.out"
fi

# Apply one case to a copy of the trace or of the timing-check report, and look for its failure line
expect_annotated_failure() {
    name=$1
    edited=$2
    wanted=$3
    echo "test: $name ($(sed -n 1p $cases/$name.sed | sed 's/^# //'))"
    log=$cases/good.log
    checks=$cases/timing_checks.txt
    sed -E -f "$cases/$name.sed" "$cases/$edited" > "$work/$name.in"
    changed=$(diff "$cases/$edited" "$work/$name.in" | grep -c '^[<>]')
    if [ "$changed" -lt 1 ] || [ "$changed" -gt 2 ]; then
        failed=$((failed + 1))
        echo "test: FAIL $cases/$name.sed changed $changed lines, not one or two"
        return
    fi
    if [ "$edited" = good.log ]; then log=$work/$name.in; else checks=$work/$name.in; fi
    annotated "$log" "$name" "$checks" "$cases/crossings.txt"
    status=$?
    grep "FAIL" "$work/$name.out"
    if [ $status -ne 0 ] && grep -Fq "switch-over: FAIL $wanted" "$work/$name.out"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        echo "test: FAIL expected exit 1 and 'switch-over: FAIL $wanted', got exit $status"
    fi
}

expect_annotated_failure late_check timing_checks.txt \
    'timing-check violation after the power-up reset: 30120 dpd_estimator_tb.dut.u_routed.u_capture.u_store.ref_count[3]$_DFF_P_'
expect_annotated_failure late_error good.log "bench error after the power-up reset: BENCH ERROR 30.493 ns"
expect_annotated_failure narrow_phase good.log \
    "high phase of 300 ps at 47.782 ns is narrower than the root's 508 ps before the first switch"

# A missing list of crossing registers is a failure, never a pass
echo "test: annotated run without its list of crossing registers"
annotated $cases/good.log no_crossings $cases/timing_checks.txt "$work/absent.txt"
status=$?
if [ $status -ne 0 ] && grep -q "switch-over: FAIL no list of crossing registers" "$work/no_crossings.out"; then
    passed=$((passed + 1))
else
    failed=$((failed + 1))
    echo "test: FAIL expected exit 1 and 'no list of crossing registers', got exit $status"
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
