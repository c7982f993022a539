# Adapazari-MBIST

Adapazari-MBIST is the memory BIST and built-in redundancy analysis block of an
automotive SoC. It runs March programs on the SoC's SRAMs over four shared test
buses at 115 MHz, analyzes the fails of each memory for two spare rows and two
spare columns, and sends one 64-bit fuse word per memory to the fuse
controller. It is closed flat in IHP SG13G2 on a reduced, approved cell list,
with eight SRAM macros, as the level `mbist`.

![Layout of run r14](runs/r14/layout.png)

## Status

The design is **signed off**: the whole sign-off run of r14 ended in
**SIGNOFF PASS**. RTL freeze is declared (specification,
section RTL freeze), with one change after it, recorded there with its reason.
The outline is fixed from 52% utilization with a 4:1 die: core 3,396.96 x
831.60 um, die 3,417.12 x 854.28 um (specification, section Outline).

The full design has been taken through placement, clock tree, global and
detailed routing, two ECO rounds, fill and GDS, and a whole sign-off run has
been made on that GDS. In run r14 every check passed, in both modes (`func`,
`shift`) at all three corners; frozen, rebuilt, levels, faults and record had
nothing to judge. A `--release` run has not been made. Still open, as the
project's own rows of `signoff/pending`: the specification's cell limit
(64,000) is twice the 32,000 of the requirements and is kept as written; the
design is 41,147 cells against the planned 32,000; and two mutant survivors
are believed equivalent but not proved.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| March C- over 512 words | 5,120 cycles | 5,120 cycles (`bench_march_cycles`) | r14 |
| Test clock, functional mode | 8.695 ns, 5% OCV, 0.26 ns uncertainty, all corners | setup slack +0.348 ns (slow), hold slack +0.053 ns (fast), extracted | r14 |
| Scan shift mode | 40 ns | setup slack +3.343 ns, hold slack +0.053 ns | r14 |
| Size | about 32,000 cells | 41,147 cells without ABC buffers (58,003 with them), 8,878 flops; 58,053 cells after routing and both ECO rounds | r13, r14 |
| Utilization | 52%, 4:1 outline | 52.0% at the floorplan; 59.0% of the core after routing (cells, macros, repair and tree) | r13, r14 |
| Scan | 8 chains, chain 0 `apb_clk` only | chain 0 484 `apb_clk` flops, chains 1 to 7 1,199 or 1,200 `test_clk` flops; a shift through every chain of the final netlist returns its pattern | r14 |
| Port registers | within 300 ps of the mean clock arrival | worst 249 ps (own script, extracted); sign-off's `port_skew_ns` 0.240 ns | r14 |
| Routing | Metal1 to Metal5, no violation | 0 router violations, 0 antennas, 3,542,021 um of wire | r14 |
| DRC, LVS | no marker, clean | DRC 0 markers, main and extra rules; LVS 13 of 13 items clean (the macros as black boxes) | r14 |
| IR drop | 3% per rail | 0.18% (2.1 mV), fed over the TopMetal1 pins | r14 |
| Power, bench workload | none set | 65.7 mW | r14 |
| Testbench | every run passes | 10 of 10 runs on the RTL; gate-level runs pass on the synthesized and final netlists | r14 |
| Coverage | 90% of lines and branches | 99.1% of lines, 98.7% of branches | r14 |
| Mutants | 26 of 30 and 14 of 20 caught | 30 of 30 and 18 of 20, two survivors listed | r14 |

The figures of r14 come from `signoff run signoff/mbist.toml` on commit
a8ecb39, and from the project's own scripts on the same database. What is
open stands in `signoff/pending`, each row with its figure. The run records
are in `runs/`: r12 (sign-off's extraction rules, the wire model, the gate-level
failure that led to the change after freeze), r13 (the first whole sign-off
run) and r14 (the second ECO round and the run that the table gives).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `rtl/mbist.sv` |
| `tb/` | self-checking testbench (`mbist_tb`), four-state reset check, scan shift bench |
| `model/` | Python reference model; `gen_cases.py` writes `tests/cases/*.hex` |
| `tests/cases/` | generated expected results and the inputs of the project's own checks |
| `constraints/` | `mbist.sdc`, both modes (`SIGNOFF_MODE` = `func` or `shift`) |
| `flow/` | ORFS synthesis settings and the OpenROAD stages: `flow/flow.mk` to placement, `flow/back.mk` from the clock tree to GDS |
| `scripts/` | reduced cell views, cell-list check, placement check, scan shift, four-state check, port skew, wire-model fit |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `doc/` | specification, interface, design review |
| `runs/` | run table `runs/runs.csv`, a record of each run that decided something, and sign-off's figures `runs/signoff.csv` |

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
lock,design,bench,coverage,mutants`, the flow through placement and repair,
the placement check on the placed database and on a database with planted
faults, and `signoff run --early` on the placed database. On 15 cores it takes
about half an hour.

Other targets:

| Target | What it does |
|---|---|
| `make flow` | synthesis to placement repair, and the placement check |
| `make gds` | clock tree, global and detailed route, fill, both ECO rounds, final views and the GDS in `build/flow/final/` |
| `make signoff` | the whole sign-off run on that GDS, into `build/signoff/mbist/` (about an hour, most of it DRC) |
| `make scan-shift`, `make port-skew` | the own checks on the final netlist and database |
| `make flow-rebuild` | every result from committed files |
| `make cases` | regenerate the expected results of the bench |

A stage is redone only when the content of its inputs changes. Each stage runs
at 8 threads, which it repeats exactly at.

## Sign-off and the project's own checks

`signoff run signoff/mbist.toml` is the sign-off. Only its verdict SIGNOFF
PASS counts as signed off. The project's own scripts cover what the command
does not measure:

| Script | What it checks | Last run |
|---|---|---|
| `scripts/check_cells.py` | no instance outside the approved list, 16x cells on clock nets only | every netlist the flow writes (final netlist of r14: 754 16x buffers, all on clock nets); fails on `tests/cases/bad_cells.v` as it must |
| `scripts/check_floorplan.tcl` | utilization, die aspect, keep-outs, pin sides and order, macro orientation, chains, layers | every CI run; fails on the eight planted faults of `tests/cases/floorplan_bad.tcl` |
| `scripts/xcheck.sh` | no control output unknown after reset, four-state (Icarus) | every CI run |
| `scripts/scan_shift.sh NETLIST` | a shift through every chain, chain membership by clock domain | final netlist of r14; fails on broken chains |
| `scripts/port_skew.tcl` | port registers within 300 ps of the mean clock arrival, per port group and corner | final database of r14 with extracted parasitics; failed on r13's clock-tree database when it still estimated with the platform's wire values |
| `scripts/fit_wire_rc.py` | per-layer wire resistance and capacitance fitted to an extraction | r12's routed database; its figures are in `flow/wire_rc.tcl` |

The IR-drop figure of sign-off feeds each rail over its 136 pin shapes on
TopMetal1, where the SoC's grid joins the block; no own drop analysis stands
beside it.

Known differences between the flow and sign-off: the flow's own extraction
(`flow/extract.tcl`) scales resistance and capacitance by 1.11 and 0.89 at the
slow and fast corners, while sign-off scales only the capacitance, by 1.12 and
0.88. The flow's slacks of r14 came out within 0.12 ns of sign-off's (slow
setup +0.234 against +0.348 ns, fast hold +0.028 against +0.053 ns).
