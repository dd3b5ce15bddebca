#!/bin/bash
# The GDS antenna check on its three small layouts (tests/antenna/cases.py):
# it must pass the short wire and the diode, and fail the long wire on
# Metal2. Any other outcome fails this test.
set -uo pipefail
out=${1:-build/antenna_cases}
rm -rf "$out"
"$PYTHON_EXE" tests/antenna/cases.py "$out" || { echo "ANTENNA CASES FAIL: cases not written"; exit 1; }
status=0
expect() {
    local name=$1 want=$2
    ANTENNA_THREADS=2 scripts/check_antennas "$out/$name.gds" antenna_case "$out/$name" > "$out/$name.txt" 2>&1
    local rc=$?
    if [ "$want" = pass ] && [ $rc -eq 0 ] && grep -q "^ANTENNA PASS" "$out/$name.txt"; then
        echo "$name: passes, as it should"
    elif [ "$want" = fail ] && [ $rc -eq 1 ] && grep -q "^  Ant.b_Metal2: " "$out/$name.txt" && grep -q "^ANTENNA FAIL [0-9]* markers" "$out/$name.txt"; then
        echo "$name: fails on Ant.b_Metal2, as it should"
    else
        echo "$name: expected $want, got rc $rc:"
        cat "$out/$name.txt"
        status=1
    fi
}
expect short pass
expect long fail
expect long_diode pass
if [ $status -eq 0 ]; then
    echo "ANTENNA CASES PASS"
else
    echo "ANTENNA CASES FAIL"
fi
exit $status
