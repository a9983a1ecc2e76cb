#!/bin/sh
# Floorplan check against a good and a bad floorplan
cd "$(dirname "$0")/.." || exit 1
cases=tests/cases/floorplan
lef=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lef
check() {
    python3 scripts/check_floorplan.py --def "$1" --plan $cases/plan.json --no-scan \
        --lef $lef/asap7_tech_1x_201209.lef --lef $lef/asap7sc7p5t_28_R_1x_220121a.lef --lef $lef/fakeram_256x128.lef
}
passed=0
failed=0

echo "test: good floorplan passes"
if check $cases/good.def; then passed=$((passed + 1)); else failed=$((failed + 1)); echo "test: FAIL good floorplan"; fi

echo "test: turned memory, intruding cell and west pin on the east edge fail"
output=$(check $cases/bad.def)
status=$?
echo "$output"
for item in "FAIL memory orientation" "FAIL keep-outs" "FAIL pins west" "FAIL memory slot"; do
    if [ $status -ne 0 ] && echo "$output" | grep -q "$item"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        echo "test: FAIL expected '$item'"
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
