#!/bin/sh
# Timing model of the main mode, and of a mode that stops the core clock
cd "$(dirname "$0")/.." || exit 1
work=build/views/tests/views
model=dpd_estimator_func_a_slow.lib
passed=0
failed=0

echo "test: the main mode's slow model has every port"
rm -rf $work
if ${MAKE:-make} -s $work/good/handoff/$model VIEWS_DIR=$work/good; then
    passed=$((passed + 1))
else
    failed=$((failed + 1))
    echo "test: FAIL main mode's model"
fi

echo "test: a mode that holds core_clk at 0 leaves ports without arcs"
output=$(${MAKE:-make} -s $work/stopped/handoff/$model VIEWS_DIR=$work/stopped \
    MODEL_SDC_EDIT=tests/cases/views/stop_core_clock.sed 2>&1)
status=$?
echo "$output" | grep -E "^views:|Error"
if [ $status -ne 0 ] && echo "$output" | grep -q "no timing arc in func_a"; then
    passed=$((passed + 1))
else
    failed=$((failed + 1))
    echo "test: FAIL expected 'no timing arc in func_a'"
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
