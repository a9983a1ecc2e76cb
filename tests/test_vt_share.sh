#!/bin/sh
# SLVT share on the final netlist and on a netlist of SLVT logic
cd "$(dirname "$0")/.." || exit 1
netlist=${FINAL_NETLIST:-build/flow/final.v}
work=build/views/tests/vt_share
mkdir -p $work
passed=0
failed=0

echo "test: final netlist is counted"
if [ -f "$netlist" ] && python3 scripts/vt_share.py --netlist "$netlist"; then
    passed=$((passed + 1))
else
    failed=$((failed + 1))
    echo "test: FAIL final netlist $netlist"
fi

echo "test: a netlist with SLVT logic fails"
sed -f tests/cases/vt_share/slvt_logic.sed "$netlist" > $work/slvt_logic.v
output=$(python3 scripts/vt_share.py --netlist $work/slvt_logic.v)
status=$?
echo "$output"
if [ $status -ne 0 ] && echo "$output" | grep -q "FAIL SLVT is"; then
    passed=$((passed + 1))
else
    failed=$((failed + 1))
    echo "test: FAIL expected 'FAIL SLVT is'"
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
