#!/bin/sh
# Bump sources from the final grid and from a grid without VSS straps
cd "$(dirname "$0")/.." || exit 1
def=${FINAL_DEF:-build/flow/final.def}
work=build/views/tests/bumps
mkdir -p $work
passed=0
failed=0

echo "test: final grid gives sources on both rails"
if [ -f "$def" ] && python3 scripts/bump_sources.py --def "$def" --out $work/bumps.toml \
        && grep -q '^sources.VDD = \[' $work/bumps.toml && grep -q '^sources.VSS = \[' $work/bumps.toml; then
    passed=$((passed + 1))
else
    failed=$((failed + 1))
    echo "test: FAIL final grid $def"
fi

echo "test: a grid without VSS straps on M9 fails"
sed -f tests/cases/bumps/no_vss_straps.sed "$def" > $work/no_vss_straps.def
output=$(python3 scripts/bump_sources.py --def $work/no_vss_straps.def --out $work/no_vss_straps.toml)
status=$?
echo "$output"
if [ $status -ne 0 ] && echo "$output" | grep -q "FAIL .* has no M9 wire of VSS"; then
    passed=$((passed + 1))
else
    failed=$((failed + 1))
    echo "test: FAIL expected 'has no M9 wire of VSS'"
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
