#!/bin/sh
set -u
cd "$(dirname "$0")/.." || exit 1
work=build/checks/xcheck
mkdir -p "$work"

fail() {
    echo "XCHECK FAIL: $1"
    exit 1
}

for tool in iverilog vvp python3; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# design files, each argument replacing the file of its name
python3 - "$@" >"$work/files.txt" <<'EOF' || fail "cannot build the file list"
import json, os, sys
replace = {os.path.basename(path): path for path in sys.argv[1:]}
design = json.load(open("design.json"))
used = set()
for path in design["files"]:
    name = os.path.basename(path)
    if name in replace:
        used.add(name)
        path = replace[name]
    print(path)
missing = set(replace) - used
if missing:
    sys.exit("no design file named " + ", ".join(sorted(missing)))
EOF

models="$sram/RM_IHPSG13_1P_512x16_c2_bm_bist.v $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v
    $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v
    $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
    $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v"
for file in $(cat "$work/files.txt") $models tb/xcheck/mbist_xcheck_tb.sv; do
    [ -f "$file" ] || fail "missing $file"
done

# compile
iverilog -g2012 -DFUNCTIONAL -s mbist_xcheck_tb -o "$work/xcheck.vvp" \
    tb/xcheck/mbist_xcheck_tb.sv $(cat "$work/files.txt") $models >"$work/compile.log" 2>&1
code=$?
grep -q ': error:' "$work/compile.log" && code=1
[ "$code" -eq 0 ] || { tail -n 20 "$work/compile.log"; fail "iverilog failed, log in $work/compile.log"; }

# simulate
timeout 600 vvp -n "$work/xcheck.vvp" >"$work/sim.log" 2>&1
code=$?
grep 'XCHECK' "$work/sim.log"
[ "$code" -eq 0 ] || fail "vvp exited with $code, log in $work/sim.log"
grep -q 'XCHECK FAIL' "$work/sim.log" && exit 1
grep -q '^XCHECK PASS' "$work/sim.log" || fail "no pass line, log in $work/sim.log"
exit 0
