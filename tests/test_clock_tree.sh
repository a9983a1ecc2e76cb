#!/bin/sh
# Clock tree targets on edited netlists
cd "$(dirname "$0")/.." || exit 1
netlist=${FINAL_NETLIST:-build/flow/final.v}
spef=${FINAL_SPEF:-build/flow/final.spef}
work=build/views/tests/clock_tree
mkdir -p $work
passed=0
failed=0

echo "test: small clock buffers miss the slow-corner targets"
sed -f tests/cases/clock_tree/small_clock_buffers.sed "$netlist" > $work/small_clock_buffers.v
rm -rf $work/clock_tree
output=$(${MAKE:-make} -s clock-tree VIEWS_DIR=$work VIEWS_CORNERS=slow FINAL_NETLIST=$work/small_clock_buffers.v \
    FINAL_SPEF="$spef" 2>&1)
status=$?
echo "$output" | grep -E "^clock tree:|^MISS|^Result"
if [ $status -ne 0 ] && echo "$output" | grep -q "^MISS slow .* insertion"; then
    passed=$((passed + 1))
else
    failed=$((failed + 1))
    echo "test: FAIL expected 'MISS slow ... insertion'"
fi

echo "test: a memory clocked on its write enable register's leaf misses its lead"
sed -f tests/cases/clock_tree/late_memory_clock.sed "$netlist" > $work/late_memory_clock.v
changed=$(diff "$netlist" $work/late_memory_clock.v | grep -c "^[<>]")
moved=$(diff "$netlist" $work/late_memory_clock.v | grep -c "^> *\.clk(clknet_")
if [ "$changed" -ne 2 ] || [ "$moved" -ne 1 ]; then
    failed=$((failed + 1))
    echo "test: FAIL the edit changed $changed lines and moved $moved memory clock pins, not one"
else
    rm -rf $work/clock_tree
    output=$(${MAKE:-make} -s clock-tree VIEWS_DIR=$work VIEWS_CORNERS=slow FINAL_NETLIST=$work/late_memory_clock.v \
        FINAL_SPEF="$spef" 2>&1)
    status=$?
    echo "$output" | grep -E "^clock tree:|^MISS|^Result"
    if [ $status -ne 0 ] && echo "$output" | grep -q "^MISS slow .*u_bank_6.* lead"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        echo "test: FAIL expected 'MISS slow ... u_bank_6 ... lead'"
    fi
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
