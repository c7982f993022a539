#!/bin/sh
# the netlist change of revision 2: eco/rev2_change.sv, mapped by hand to cells
# of the approved list, is first proved equal to its behaviour
# (eco/rev2_change_ref.sv) by a SAT miter over every input, with the cells'
# functions read from the slow corner's library; the stage fails if the proof
# finds a difference or does not end. Then the mapped module is read with the
# cells as black boxes and written as JSON for the splice, and its cell count
# and cells as a report. The approved list is checked on the whole spliced
# netlist by the next step.
set -eu
out=$1
ref=${ECO_CHANGE_REF:-eco/rev2_change_ref.sv}
kit=$KIT_DIR
lib=$kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
mkdir -p "$(dirname "$out")"
TMPDIR=/tmp timeout 600 yosys -q -l "$out.proof.log" -p "read_liberty -ignore_miss_func $lib; \
  read_slang $ref --top mbist_rev2_change_ref; read_verilog -sv eco/rev2_change.sv; \
  proc; \
  miter -equiv -flatten -make_assert mbist_rev2_change_ref mbist_rev2_change eco_rev2_miter; \
  hierarchy -check -top eco_rev2_miter; flatten; opt; \
  sat -verify -prove-asserts -show-ports -set-def-inputs eco_rev2_miter" \
  || { echo "eco_rev2_change: FAIL, the mapped change differs from $ref or the proof did not end ($out.proof.log)"; exit 1; }
grep -q "SAT proof finished - no model found: SUCCESS" "$out.proof.log" \
  || { echo "eco_rev2_change: FAIL, no proof of success in $out.proof.log"; exit 1; }
echo "eco_rev2_change: eco/rev2_change.sv proved equal to $ref"
TMPDIR=/tmp yosys -q -l "$out.log" -p "read_liberty -lib $lib; read_verilog -sv eco/rev2_change.sv; \
  hierarchy -check -top mbist_rev2_change; flatten; opt_clean; \
  tee -o $out.stat stat -liberty $lib; write_json $out.json; write_verilog -noattr $out.v"
grep -q "sg13g2_" "$out.v" || { echo "eco_rev2_change: no cells in $out.v"; exit 1; }
