#!/bin/sh
# Capture FIFO proof on bad copies of the design
cd "$(dirname "$0")/.." || exit 1
cases=tests/cases/formal
work=${FORMAL_DIR:-build/formal}/test
passed=0
failed=0
mkdir -p "$work"

# Patch a copy of the FIFO, the capture unit and the harness, and expect the proof to fail
for case_patch in $cases/*.patch; do
    name=$(basename "$case_patch" .patch)
    copy=$work/$name/source
    echo "test: $name ($(sed -n 1p "$case_patch"))"
    rm -rf "$work/$name"
    mkdir -p "$copy/rtl" "$copy/tests/formal"
    cp rtl/capture_fifo.sv rtl/capture.sv "$copy/rtl/"
    cp tests/formal/*.sv tests/formal/*.v tests/formal/capture_fifo.sby "$copy/tests/formal/"
    if ! patch -s -p1 -d "$copy" < "$case_patch"; then
        failed=$((failed + 1))
        echo "test: FAIL $case_patch does not apply"
        continue
    fi
    sh tests/formal/run.sh "$copy" "$work/$name" prove_addr2 > "$work/$name.out" 2>&1
    status=$?
    grep "failed at step" "$work/$name.out" | sed 's/^formal: prove_addr2 /test:   /'
    if [ $status -ne 0 ] && [ -e "$work/$name/fifo_prove_addr2/FAIL" ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        echo "test: FAIL expected a counterexample, got exit $status"
        tail -5 "$work/$name.out"
    fi
done

# Change the design's write reset alone, and expect the harness's copy of it to be found stale
echo "test: stale_reset_line (rtl/capture.sv changed, the harness not)"
copy=$work/stale_reset_line/source
rm -rf "$work/stale_reset_line"
mkdir -p "$copy/rtl" "$copy/tests/formal"
cp rtl/capture_fifo.sv "$copy/rtl/"
sed 's/assign write_rst = smp_rst || core_rst_smp;/assign write_rst = smp_rst;/' rtl/capture.sv > "$copy/rtl/capture.sv"
cp tests/formal/*.sv tests/formal/*.v tests/formal/capture_fifo.sby "$copy/tests/formal/"
sh tests/formal/run.sh "$copy" "$work/stale_reset_line" prove_addr2 > "$work/stale_reset_line.out" 2>&1
status=$?
if [ $status -ne 0 ] && grep -q "formal: FAIL the harness's reset lines differ" "$work/stale_reset_line.out"; then
    passed=$((passed + 1))
else
    failed=$((failed + 1))
    echo "test: FAIL expected the reset lines to differ, got exit $status"
fi

echo "$passed passed, $failed failed"
[ $passed -gt 0 ] && [ $failed -eq 0 ]
