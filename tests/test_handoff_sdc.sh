#!/bin/sh
# Hand-off SDC check on the built constraints and on two bad copies
cd "$(dirname "$0")/.." || exit 1
views=${VIEWS_DIR:-build/views}
work=$views/tests/handoff_sdc
sdc=$views/handoff/dpd_estimator_func_a.sdc
project=$views/port_budgets/func_a_slow.txt
handoff=$views/sdc_check/func_a_slow_handoff.txt
tolerance=${SDC_CHECK_TOLERANCE:-3.0}
passed=0
failed=0

# Record a check's outcome against the expected one
expect() {
    outcome=$1
    status=$2
    message=$3
    if [ "$outcome" = pass ] && [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
    elif [ "$outcome" = fail ] && [ "$status" -ne 0 ] && echo "$output" | grep -q "$message"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        echo "test: FAIL expected $outcome $message"
    fi
}

echo "test: the built hand-off SDC of func_a stands alone and times the ports as the project's SDC"
output=$(python3 scripts/check_handoff_sdc.py --sdc "$sdc" --tolerance "$tolerance" --compare "$project" "$handoff" 2>&1)
status=$?
echo "$output"
expect pass $status ""

echo "test: a copy that sources the sign-off helper"
rm -rf $work
mkdir -p $work/sourced $work/budget/handoff
sed -f tests/cases/views/handoff_source.sed "$sdc" > $work/sourced/dpd_estimator_func_a.sdc
output=$(python3 scripts/check_handoff_sdc.py --sdc $work/sourced/dpd_estimator_func_a.sdc 2>&1)
status=$?
echo "$output"
expect fail $status "sources another file"

echo "test: a copy with one budget changed, read with the routed design at SS"
sed -f tests/cases/views/handoff_budget.sed "$sdc" > $work/budget/handoff/dpd_estimator_func_a.sdc
if cmp -s "$sdc" $work/budget/handoff/dpd_estimator_func_a.sdc; then
    echo "test: the budget edit changed nothing in $sdc"
    failed=$((failed + 1))
else
    ${MAKE:-make} -s $work/budget/sdc_check/func_a_slow_handoff.txt VIEWS_DIR=$views \
        HANDOFF_DIR=$work/budget/handoff SDC_CHECK_DIR=$work/budget/sdc_check
    output=$(python3 scripts/check_handoff_sdc.py --sdc $work/budget/handoff/dpd_estimator_func_a.sdc \
        --tolerance "$tolerance" --compare "$project" $work/budget/sdc_check/func_a_slow_handoff.txt 2>&1)
    status=$?
    echo "$output"
    expect fail $status "port slacks differ"
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
