# Adapazari-MBIST

Adapazari-MBIST is the memory BIST and built-in redundancy analysis block of an
automotive SoC. It runs March programs on the SoC's SRAMs over four shared test
buses at 115 MHz, analyzes the fails of each memory for two spare rows and two
spare columns, and sends one 64-bit fuse word per memory to the fuse
controller. It is closed flat in IHP SG13G2 on a reduced, approved cell list,
with eight SRAM macros, as the level `mbist`.

![Placement of run r09](runs/r09/placement.png)

## Status

The design is **not signed off**. The RTL, the testbench, the constraints and
the flow through placement are complete at full size, and the placed design
meets setup and hold with ideal clocks. The back-end stages (clock tree,
global and detailed route, fill, ECO, final views) exist and have been run
only through global route on an earlier trial database (run r10). GDS and the
whole sign-off run are open, and RTL freeze is not declared. The placement
figures of r09 were reproduced unchanged at commit 4a9570b, which adds the
supply connection of placed cells.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| March C- over 512 words | 5,120 cycles | 5,120 cycles (`bench_march_cycles`) | sign-off bench, 6fa241d |
| Test clock | 8.695 ns at slow_1p08V_125C, 5% OCV, 0.26 ns uncertainty | placed, ideal clocks: setup WNS +0.483 ns, hold WNS +0.041 ns slow and +0.030 ns fast | r09, 6fa241d |
| Size | about 32,000 cells | 41,223 cells without ABC buffers at `FAIL_QUEUE_DEPTH` 4 (8,871 flops), 52,831 placed | r09, 6fa241d |
| Utilization at the floorplan | 52%, 4:1 outline | 51.6%, core 3,372.00 x 842.94 um | r09, 6fa241d |
| Scan | 8 chains, chain 0 `apb_clk` only | 8 chains, chain 0 484 `apb_clk` flops, chains 1 to 7 1,198 or 1,199 `test_clk` flops | r09, 6fa241d |
| Slew at macro pins | Liberty limits | 8 row-table pins over 0.60 ns, worst 0.76 ns | r09, 6fa241d |
| Testbench | every run passes | 10 of 10 runs pass | sign-off bench, 6fa241d |
| Coverage | 90% of lines and branches | 99.1% of lines, 98.7% of branches | sign-off, 4a9570b |
| Mutants | 26 of 30 and 14 of 20 caught | 30 of 30 and 18 of 20, two survivors listed | sign-off, 5d15794 |
| Global route | no overflow | 0 overflow, setup WNS -0.183 ns, hold WNS -0.072 ns fast (depth-8 trial database) | r10, 6fa241d scripts |
| Setup and hold in both modes after routing, IR drop, DRC, LVS | no violation, 3% per rail | not run | |

What is open stands in `signoff/pending`, each row with its figure.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `rtl/mbist.sv` |
| `tb/` | self-checking testbench (`mbist_tb`), four-state reset check, scan shift bench |
| `model/` | Python reference model; `gen_cases.py` writes `tests/cases/*.hex` |
| `tests/cases/` | generated expected results and the inputs of the project's own checks |
| `constraints/` | `mbist.sdc`, both modes (`SIGNOFF_MODE` = `func` or `shift`) |
| `flow/` | ORFS synthesis settings and the OpenROAD stages, `flow/flow.mk` |
| `scripts/` | reduced cell views, cell-list check, placement check, scan shift, four-state check, port skew |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `doc/` | specification, interface, design review |
| `runs/` | run table `runs/runs.csv` and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit in
`$PDK_ROOT`. No kit file is kept in the repository. The reduced views are
built into `build/kit/` by `scripts/cell_list.py`.

## Use

The test command, which CI runs on every landing:

    make ci

It runs the model's self-check, the cell-list check on a good and a bad
netlist, the four-state reset check, `signoff run signoff/mbist.toml --only
lock,design,bench,mutants`, the flow through placement and repair, the
placement check on the placed database and on a database with planted faults,
and `signoff run --early` on the placed database.

Other targets: `make flow` (synthesis to placement), `make flow-rebuild` (every
result from committed files), `make cases` (regenerate the expected results).
A stage is redone only when the content of its inputs changes.

## Sign-off and the project's own checks

`signoff run signoff/mbist.toml` is the sign-off. Only its verdict SIGNOFF
PASS counts as signed off, and no such run has been made yet. The project's
own scripts cover what the command does not measure:

| Script | What it checks | Last run |
|---|---|---|
| `scripts/check_cells.py` | no instance outside the approved list, 16x cells on clock nets only | every netlist the flow writes; fails on `tests/cases/bad_cells.v` as it must |
| `scripts/check_floorplan.tcl` | utilization, outline, keep-outs, pin sides and order, macro orientation, chains, layers | r09 database; fails on the planted faults of `tests/cases/floorplan_bad.tcl` |
| `scripts/xcheck.sh` | no control output unknown after reset, four-state (Icarus) | every CI run |
| `scripts/scan_shift.sh NETLIST` | a shift through every chain, chain membership by clock domain | trial netlists before and after the clock tree (depth 8 RTL); not yet on a final netlist |
| `scripts/port_skew.tcl` | port registers within 300 ps of the mean clock arrival, per port group and corner | trial clock-tree database (depth 8 RTL), with placement parasitics |
