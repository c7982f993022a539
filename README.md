# Adapazari-MBIST

Adapazari-MBIST is the memory BIST and built-in redundancy analysis block of an
automotive SoC. It runs March programs on the SoC's SRAMs over four shared test
buses at 115 MHz, analyzes the fails of each memory for two spare rows and two
spare columns, and sends one 64-bit fuse word per memory to the fuse
controller. It is closed flat in IHP SG13G2 on a reduced, approved cell list,
with eight SRAM macros, as the level `mbist`.

![Cells by unit, the macros and the clock trunk, release 1.0 (run r17)](runs/r17/units.png)

Cells are coloured by unit, the macros are grey, and the red lines join the
clock tree's trunk buffers. The routed layout is `runs/r17/layout.png`, and
the whole clock tree `runs/r17/tree.png`. The scripted distribution of the
next release, as built in run r19, is drawn in `runs/r19/units.png` and
`runs/r19/tree.png`.

## Status

Release 1.0 (commit 56a6467, run r16) is the signed-off release: `make
signoff` gave **SIGNOFF PASS**, and run r17 rebuilt it byte for byte from an
empty folder. RTL freeze is declared (specification, section RTL freeze), and
the outline is fixed: core 3,396.96 x 831.60 um, die 3,417.12 x 854.28 um
(specification, section Outline).

Release 1.1, a scripted clock distribution, is not made yet. The flow at
this commit builds it (`flow/cts.tcl`, `flow/clock_plan.tcl`, specification,
section Clock distribution), and no build of this commit has been signed off.

* Run r19 built the distribution's first form from an empty folder (commit
  1162d80, final stage of 448cc7e). Sign-off ended in SIGNOFF FAIL (28 checks passed):
  the leaves took up to 42 registers, 440 leaf pins broke sign-off's fanout limit
  of 8, and one register clock pin had 151.8 ps of slew at the typical
  corner against 150 ps. Its own checks: the `test_clk` spread is 0.588 ns
  against 0.40 ns (insertion 1.772 ns, within 2.2 ns), while the port window,
  the weak drivers and the read-back pass. It met both power goals (47.7 mW
  in all, 11.7 mW of clock, against 66.0 and 29.7 mW in release 1.0), with
  setup +0.733 ns and hold +0.006 ns (`runs/r19.rst`).
* Run r20 built commit a431803 (leaves of at most eight registers) from an
  empty folder. Sign-off ended in SIGNOFF FAIL (29 checks passed): three
  register clock pins had up to 189.8 ps of slew at the typical corner
  against 150 ps, on leaves that a cut by count gave a register up to 840 um
  away, which the second ECO round did not see because the leaf net's name
  made its SPEF nodes unreadable. The fanout check passed; `test_clk` spread
  0.443 ns (insertion 1.731 ns), power 52.8 mW (clock 16.6 mW), setup
  +0.750 ns, hold +0.035 ns (`runs/r20.rst`).
* Run r21 built commit ab9fdeb (levels 2 and 3 cut by span as well as by
  count, the tree's nets named apart from its buffers) from an empty folder.
  Its own clock report passes for the first time: `test_clk` 1.308 to
  1.686 ns at the slow corner, spread 0.378 ns; port registers within
  213 ps; setup +0.296 ns, hold +0.018 ns. Sign-off ended in SIGNOFF FAIL
  on `electrical` alone among the checks that had ended: ten pins behind an
  sg13g2_buf_1 of the first ECO round's fanout repair at 2.55 ns of slew
  (limit 2.507 ns), and one log memory read data pin at 65.4 fF (limit
  64 fF). The run was stopped during DRC (`runs/r21.rst`). The views in
  `views/` are that build's.
* Run r22 built commit ae53ae5 from an empty folder; its second ECO round,
  which now resizes weak drivers and buffers heavily loaded macro pins, was
  mended twice (c84603f, c922b1e) and resumed in the same folder. Its views
  are in `views/` (commit 8e5592c), and `make signoff` on it gave
  **SIGNOFF PASS** with every own check passing: `test_clk` 1.308 to
  1.687 ns (spread 0.378 ns), power 53.1 mW (clock 17.0 mW), setup
  +0.296 ns, hold +0.013 ns (`runs/r22.rst`). It is not the release run,
  since its folder was reused across three commits.

Open rows of `signoff/pending`:

* `clock_insertion`: the `test_clk` spread at the slow corner, 0.588 ns in
  r19 against 0.40 ns, after three distributions (r18, the rebuild at
  5374ca7, r19); r21's final database passes at 0.378 ns, and the row
  closes with a signed-off build that passes it.
* `rebuilt_elsewhere`: a build of release 1.0 on a second machine, with tools
  of the same version labels, routed differently, and its models failed
  `rebuilt`. On this machine the route repeats under every condition tried
  (run r17). The repeat is claimed only for tools that hash as in
  `runs/r17/tools.txt`.

The row `spef_names` is closed: since ab9fdeb the tree's nets are named apart
from their buffers where they are made, and r21's stages gave no warning of
an unreadable parasitics node. The rows `port_window_scan`, `weak_drivers`
and `handoff_readback` of release 1.0 are closed by r19's checks, which pass on its final database.

### Releases

| Release | Commit | Run | Result | Database |
|---|---|---|---|---|
| 1.0 | 56a6467 | r16 | SIGNOFF PASS, also `signoff run --release` (31 passed, `runs/r16/release.txt`); own checks of that commit passed | final DEF e16279c90a8ec2ce, netlist d56e4e317e3f7620 |

### Release 1.1 targets

Slow corner unless named; r16 is release 1.0, r19 the first build of the
scripted distribution (not a release).

| Figure | r16 | Target | r19 |
|---|---|---|---|
| `test_clk` insertion, port to the latest register or macro clock pin | 3.621 ns | at most 2.2 ns | 1.772 ns |
| `test_clk` spread, latest less earliest | 1.245 ns | at most 0.40 ns | 0.588 ns, open |
| Port registers from their clock's mean, scan chain ends included, slow, typical, fast | 457 ps (scan ends 523 ps) | at most 300 ps | 173 ps |
| `clock_power_mw`, bench workload | 29.7 mW | at most 22 mW | 11.7 mW |
| `power_mw`, bench workload | 66.0 mW | at most 58 mW | 47.7 mW |
| Setup slack, func | +0.266 ns | at least +0.266 ns | +0.733 ns |
| Hold slack, func, fast | +0.017 ns | at least 0 | +0.006 ns |
| Timing models against flat timing, every group, clock tree arcs included | 53 ps, 155 ps | at most 30 ps | 12.3 ps, 11.6 ps |
| Hold cells | 1,762 | counted | 714 hold buffers and 327 delay cells at macro inputs |
| Cells of drive 1 or 2 on nets over 0.2 pF | 40 | none | none |

### Release 1.0 figures

| Target | Specification | Measured | Run |
|---|---|---|---|
| March C- over 512 words | 5,120 cycles | 5,120 cycles (`bench_march_cycles`) | r16 |
| Test clock, functional mode | 8.695 ns, 5% OCV, 0.26 ns uncertainty, all corners | setup slack +0.266 ns (slow), hold slack +0.017 ns (fast), extracted, reduced kit views | r16 |
| Scan shift mode | 40 ns | setup slack +3.909 ns, hold slack +0.017 ns | r16 |
| Size | estimate about 32,000 cells | 41,147 cells without ABC buffers (58,003 with them), 8,878 flops; 57,857 placed cells after both ECO rounds | r13, r16 |
| Utilization | 52%, 4:1 outline | 52.0% at the floorplan, 58.9% after routing | r16 |
| Die area | 2,905,000 to 2,920,000 um2 | 2,919,177 um2 | r16 |
| Scan | 8 chains, chain 0 `apb_clk` only | chain 0 484 `apb_clk` flops, chains 1 to 7 1,199 or 1,200 `test_clk` flops; every chain returns its pattern | r16 |
| Port registers | within 300 ps of the mean clock arrival | bus, fuse and APB groups within 268 ps; scan chain ends up to 523 ps (own script, slow corner), open; sign-off's `port_skew_ns` 0.457 ns against its 0.5 ns bar | r17 |
| Clock insertion, next release | `test_clk` at most 2.2 ns, spread at most 0.40 ns, slow | 2.702 to 3.695 ns (own script), open | r17 |
| Routing | Metal1 to Metal5, no violation | 0 router violations, 0 antennas, 3,544,190 um of wire | r16 |
| DRC, LVS | no marker, clean | DRC 0 markers, main and extra rules; LVS 13 of 13 items clean (macros as black boxes) | r16 |
| IR drop | 3% per rail | 0.25% (3.0 mV), fed over the TopMetal1 pins | r16 |
| Power, bench workload | none set | 66.0 mW | r16 |
| Testbench | every run passes | 11 of 11 runs on the RTL; gate-level runs pass | r16 |
| Coverage | 90% of lines and branches | 99.1% of lines, 98.8% of branches | r16 |
| Mutants | 26 of 30 and 14 of 20 caught | 30 of 30 and 18 of 20; the two survivors are proved equivalent (`make proofs`) | r16 |
| Hand-off views | read back against the final database | abstract and pin order equal; models within 16 ps on `test_clk` groups, up to 53 ps on `apb_clk` groups, open | r16 |

The figures come from `make signoff SIGNOFF_ARGS=--record` on commit 56a6467
(`runs/r16.rst`, `runs/signoff.csv`), and run r17 read the same figures on its
rebuild. Run records are in `runs/`: r15 (the first clean rebuild, extraction
and cell views matched to sign-off, the hold census), r16 (the run that the
table gives), r17 (the rebuild, and where a build on another machine
parts), r18 (the planned clock distribution, routed to the first ECO round)
and r19 (the scripted distribution, routed and signed off, with the faults
that it showed). Note that `runs/signoff.csv` still holds r16's figures,
because r19 did not pass.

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
| `doc/` | specification, interface, integration notes, design review |
| `views/` | released hand-off views: abstract, pin order, timing models (generated by `make views`) |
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
| `make signoff` | the hand-off views, the whole sign-off run on the GDS into `build/signoff/mbist/` (about an hour, most of it DRC), then the own checks; fails unless all pass |
| `make own-checks` | scan shift, port skew and its planted case, clock insertion, weak drivers, cell list, floorplan check on the final database, four-state check, and the read-back of the hand-off views with its planted case |
| `make handoff`, `make handoff-check`, `make views` | the hand-off views in `build/handoff/`, their read-back, and the released copies in `views/` |
| `make proofs` | equivalence proofs of the two mutants that no test can kill |
| `make hold-census` | where the hold buffers of the final database sit |
| `make flow-rebuild` | every result from committed files |
| `make cases` | regenerate the expected results of the bench |

A stage is redone only when the content of its inputs changes. The tools and
the kit's source views are an input of the first stage (`flow/tools.sh`, kept in
`build/flow/tools.txt`), so a changed tool rebuilds every stage. Each stage runs
at 8 threads, and `make` prints the content hashes of each stage's results
(`build/flow/hashes/`): every database as written and as DEF without comment
lines, so that two builds can be compared stage by stage. The machine is kept
beside them in `build/flow/host.txt`.

On the machine of runs r15 to r17, the same commit built from an empty folder
gave byte-identical databases at every stage, also with the load of other runs,
on 4 of 15 CPUs and with the C library's AVX, AVX2 and FMA code paths masked
(run r17). A build of release 1.0 on a second machine, whose tools carried the
same version labels, gave the same DEF through global route and a different
detailed route, and its Liberty models then failed `rebuilt`. The repeat is
therefore claimed only for tools whose hashes equal those of the run's
`tools.txt` (`signoff/pending`, row `rebuilt_elsewhere`).

## Sign-off and the project's own checks

`signoff run signoff/mbist.toml` is the sign-off. Only its verdict SIGNOFF
PASS counts as signed off. The project's own scripts cover what the command
does not measure:

| Script | What it checks | Last run |
|---|---|---|
| `scripts/check_cells.py` | no instance outside the approved list, 16x cells on clock nets only | every netlist the flow writes (final netlist of r16: 57,866 instances, 752 16x cells, all on clock nets); fails on `tests/cases/bad_cells.v` as it must |
| `scripts/check_floorplan.tcl` | utilization, die aspect, keep-outs, pin sides and order, macro orientation, chains, layers | every CI run on the placed database, and the final database of r16; fails on the nine planted faults of `tests/cases/floorplan_bad.tcl` |
| `scripts/xcheck.sh` | no control output unknown after reset, four-state (Icarus) | every CI run |
| `scripts/scan_shift.sh NETLIST` | a shift through every chain, chain membership by clock domain | final netlist of r16; fails on broken chains |
| `scripts/port_skew.tcl` | port registers within 300 ps of their clock's mean arrival, per port group and corner, scan chain ends included | final database of r19 with extracted parasitics: passes, worst 173 ps; it failed on r17 at the scan chain ends, and `make port-skew-bad` makes it fail on a planted late leaf, as it must |
| `scripts/clock_report.tcl` | each clock's insertion, mean and spread over its register and macro clock pins, slow and fast; fails over 2.2 ns or 0.40 ns of `test_clk` at the slow corner | final database of r19: fails on the spread, 0.588 ns (open); r17 failed on both |
| `scripts/weak_drivers.tcl` | no cell of drive 1 or 2 on a net of over 0.2 pF at the slow corner | final database of r19: passes; r16's had 40 such drivers and failed |
| `scripts/readback_views.py` (`make handoff-check`) | each port group of the timing models and their clock tree arcs within 30 ps of flat timing of the final database; the arcs are compared with flat latency without the port's driving cell, as the models measure it | views of r19: passes, groups within 12.3 ps, arcs within 11.6 ps; it failed on r16's views (53 ps); `make handoff-check-bad` makes it fail on a model with an arc 0.1 ns late, as it must |
| `open_nets` in `flow/back_setup.tcl` | after every detailed route, no net whose wire leaves a pin apart; such a net is routed again, and the stage fails if it stays open | every routing stage; it found the two open trunk nets of r18's first ECO round, and four and three in r19's ECO rounds, which were routed again |
| `scripts/fit_wire_rc.py` | per-layer wire resistance and capacitance fitted to an extraction | r12's routed database; its figures are in `flow/wire_rc.tcl` |

The IR-drop figure of sign-off feeds each rail over its 136 pin shapes on
TopMetal1, where the SoC's grid joins the block; no own drop analysis stands
beside it.

The flow's extraction and wire model scale capacitance by 1.12 and 0.88 as
sign-off does, and sign-off times the cells with the reduced views that the
flow closes on. The flow's slacks of r16 equal sign-off's (setup +0.266 ns,
hold +0.017 ns).
