#!/bin/sh
# Scan shift check against netlists with one fault each
cd "$(dirname "$0")/.." || exit 1
netlist=${NETLIST:-build/flow/placed.v}
work=${SIM_DIR:-build/sim}/scan_test
threads=${SCAN_THREADS:-3}
cases=tests/cases/scan
passed=0
failed=0
mkdir -p "$work"

if [ ! -f "$netlist" ]; then
    echo "test: FAIL netlist $netlist not found"
    echo "0 passed, 1 failed"
    exit 1
fi

# Work on a copy, since the flow may rewrite the netlist meanwhile
cp "$netlist" "$work/good.v"
netlist=$work/good.v

# Apply one case to a copy of the netlist, run the check and look for its failure line
expect_failure() {
    name=$1
    wanted=$2
    echo "test: $name ($(sed -n 1p $cases/$name.sed | sed 's/^# //'))"
    sed -E -f "$cases/$name.sed" "$netlist" > "$work/$name.v"
    changed=$(diff "$netlist" "$work/$name.v" | grep -c '^>')
    if [ "$changed" -ne 1 ]; then
        failed=$((failed + 1))
        echo "test: FAIL $cases/$name.sed changed $changed lines of $netlist, not 1"
        return
    fi
    { python3 scripts/scan_shift.py "$work/$name.v" --build "$work/$name" --threads "$threads" 2>&1
      echo $? > "$work/$name.status"; } | tee "$work/$name.log" | grep --line-buffered -E "^scan: (FAIL|[0-9]+ chains|building|built|shifting)"
    status=$(cat "$work/$name.status")
    if [ "$status" -ne 0 ] && grep -Eq "^scan: FAIL $wanted" "$work/$name.log"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        echo "test: FAIL expected exit 1 and 'scan: FAIL $wanted', got exit $status"
    fi
}

expect_failure narrow_port "port scan_out\[15:0\] missing"
expect_failure cut_link "chain [0-9]+ cannot be traced: it stops after"
expect_failure enable_low "chain [0-9]+ first bad bit [0-9]+"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
