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

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
