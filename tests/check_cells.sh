#!/bin/sh
set -u
approved=${1:-build/kit/approved_cells.txt}
output=$(mktemp)
trap 'rm -f "$output"' EXIT
status=0

python3 scripts/check_cells.py tests/cases/good_cells.v "$approved" || {
    echo "FAIL: good_cells.v was rejected"
    status=1
}

# the bad netlist must fail on exactly its two planted offences
python3 scripts/check_cells.py tests/cases/bad_cells.v "$approved" >"$output"
code=$?
cat "$output"
if [ "$code" -ne 1 ]; then
    echo "FAIL: bad_cells.v gave exit $code, expected 1"
    status=1
fi
grep -q '_1042_ (sg13g2_nand4_1) is not on the approved list' "$output" || {
    echo "FAIL: the removed sg13g2_nand4_1 was not reported"
    status=1
}
grep -q 'rebuffer_7 (sg13g2_buf_16) drives match, which is not a clock net' "$output" || {
    echo "FAIL: the 16x buffer on a data net was not reported"
    status=1
}
if [ "$(wc -l <"$output")" -ne 2 ]; then
    echo "FAIL: bad_cells.v should give two offences"
    status=1
fi

[ "$status" -eq 0 ] && echo "check_cells test: PASS (bad_cells.v failed as expected, good_cells.v passed)"
exit "$status"
