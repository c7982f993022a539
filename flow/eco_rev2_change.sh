#!/bin/sh
# synthesizes the netlist change of revision 2 (eco/rev2_change.sv) on its own,
# with the approved cells at the slow corner and the kit's do-not-use list, as
# the block's synthesis maps; writes its cells as JSON for the splice; the approved list is checked on
# the whole spliced netlist by the next step
set -eu
out=$1
kit=$KIT_DIR
lib=$kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
dont_use=$(for cell in $(cat "$kit/dont_use.txt"); do printf -- '-dont_use %s ' "$cell"; done)
mkdir -p "$(dirname "$out")"
TMPDIR=/tmp yosys -q -l "$out.log" -p "read_slang eco/rev2_change.sv --top mbist_rev2_change; \
  synth -flatten -top mbist_rev2_change; abc -liberty $lib $dont_use; opt_clean -purge; \
  tee -o $out.stat stat -liberty $lib; write_json $out.json; write_verilog -noattr $out.v"
grep -q "sg13g2_" "$out.v" || { echo "eco_rev2_change: no cells in $out.v"; exit 1; }
