# Adapazari-MBIST

Adapazari-MBIST is the memory BIST and built-in redundancy analysis block of an
automotive SoC. It runs March programs on the SoC's SRAMs over four shared test
buses at 115 MHz, analyzes the fails of each memory for two spare rows and two
spare columns, and sends one 64-bit fuse word per memory to the fuse
controller. It is closed flat in IHP SG13G2 on a reduced, approved cell list,
with eight SRAM macros, as the level `mbist`.

![Cells by unit, the macros and the clock trunk, release 1.3 (run r28)](runs/r28/units.png)

Cells are coloured by unit, the macros are grey, and the red lines join the
clock tree's trunk buffers. The routed layout of release 1.3 is
`runs/r28/layout.png`, release 1.2's `runs/r26/layout.png`. Release 1.1's pictures are in `runs/r23/` (`units.png`,
`layout.png`, and the whole clock tree `tree.png`), release 1.0's in
`runs/r17/`.

## Status

Release 1.3 (register map revision 2, ID 0x4D42_0002, as release 1.2) is
**signed off**: `make signoff SIGNOFF_ARGS=--record` ran as one command in
a clean clone of commit b283db8 whose build folder began empty, built both
releases to GDS and their views, gave SIGNOFF PASS for release 1.1's
configuration (30 passed) and for the ECO's (31 passed), ran every own
check of both releases, all passing, and exited with 0 (run r28,
`runs/r28.rst`, `runs/r28/make_signoff.txt`; figures of commit b283db8).
Every stage of that build gave the hashes of run r27, in which `signoff run
signoff/mbist_eco.toml --release` gave SIGNOFF PASS (32 passed) on the same
database (`runs/r27/release.txt`). It mends release 1.2, whose
analyzers count in BUSN_FAILS a fail accepted in the cycle in which ABORT
reaches them but neither log its record nor count it in BUSN_DROPS
(integration notes, section Release 1.3). It is made by the ECO of revision
2 on release 1.1's routed database (specification, section Revision 2;
`flow/eco.mk`):

* `eco/abort_rtl.patch` makes the analyzer offer that record, after the
  patches of revision 2 (`eco/rtl.patch`, `eco/tb.patch`). On the patched
  copy the ECO configuration passes `bench`, `coverage`, `mutants`,
  `gatesim` and `rtl`.
* `+test=abortlog` (`eco/abort_tb.patch`) aborts sixteen runs while fails
  are merged and checks through APB that each bus's FAILS equals its
  records in the log plus its DROPS. It runs after `summary` in one bench
  run, since the bench allows twelve runs. It failed without the mend
  (BUS0_FAILS 32, 31 records logged, BUS0_DROPS 0) and passes with it.
* In the layout, the ECO's netlist stage moves one input pin of each
  analyzer's offer gate from the bus's clear to `run_start`, found and
  checked by query; no cell is added. Revision 2's netlist change
  (`eco/rev2_change.sv`, 153 cells, mapped by hand and proved equal to its
  behaviour `eco/rev2_change_ref.sv`) and the end of scan chain 4 on a
  register with a reset are spliced as in release 1.2. Sign-off's `equiv`
  proves the result equal to the patched RTL's synthesis.
* `frozen`: ports, pins, pin order, outline and clock tree of release 1.1
  unchanged; cells_moved 0, cells_added 153 (and 6 antenna diodes),
  cells_removed 0, nets_rerouted 550. Setup +0.297 ns, hold +0.018 ns,
  power 53.13 mW (clock 16.95 mW), no electrical violation; the targets
  table is below.
* Release 1.3's hand-off views are in `views/`. The abstract and pin order
  equal release 1.2's and 1.1's; the timing models differ from release
  1.2's by at most 52 ps (the setup of apb_paddr[3] at the slow corner).
* Every own check of release 1.3 passes (`make eco-own-checks`, run r28),
  among them the four-state reset check on the final netlist and a planted
  fault that the netlist stage must refuse (`make eco-offer-rewire-bad`).

Release 1.2 (commit fa8ac8d, run r26) was signed off, with SIGNOFF PASS of
both configurations and every own check passing in `make signoff` as one
command in a clean clone. Release 1.3 replaces it. `make eco-gds` at commit
fa8ac8d builds release 1.2's database, and its views are those of that
commit.

Release 1.1 (commit 8e5592c, run r23) is signed off, and its layout is
frozen: a clean clone built from an empty folder gave **SIGNOFF PASS** with
`make signoff SIGNOFF_ARGS=--record`, every own check passed, and `signoff
run signoff/mbist.toml --release` passed on the same build (`runs/r23.rst`).
In run r24, with the configuration of commit c486f3f (views in
`views/1.1/`), it gave SIGNOFF PASS again (30 passed) and `--release` passed (31 passed), with every figure equal to r23's,
and every own check passed on its database. In run r26 a clone of commit
4159660 built it from an empty folder, on a fresh machine of the same kind
(`runs/r26/host.txt`), with r23's hash at every stage's DEF, and gave SIGNOFF
PASS (31 passed), and `signoff run signoff/mbist.toml --release`
passed on a copy of that build (31 passed, `runs/r26/release_1.1.txt`). In run r27
this checkout built it from an empty folder on a replaced machine with
another processor (`runs/r27/host.txt`), with r23's hash at every stage,
file hashes included, and gave SIGNOFF PASS (30 passed), with every own
check passing (`runs/r27/own_checks_1.1.txt`); in run r28 `make signoff`
built it again from an empty folder in a clean clone, with the same hashes,
SIGNOFF PASS (30 passed) and every own check passing
(`runs/r28/make_signoff.txt`). The four-state check
on its final netlist, which is not one of release 1.1's own checks and first
ran in r25, fails on scan_out[4] (above). RTL freeze stands (specification,
section RTL freeze), and the outline is fixed: core 3,396.96 x 831.60 um, die
3,417.12 x 854.28 um (specification, section Outline). Release 1.0 (commit
56a6467, run r16) stays in the table of releases.

The way to 1.1, each in its run record: r18 routed the planned distribution
to the first ECO round; r19 built the scripted distribution and failed
sign-off on the fanout of its leaves; r20 held the leaves to eight
registers and failed on the clock slew of leaves with a far register; r21
cut levels 2 and 3 by span as well, passed the own clock report (spread
0.378 ns) and failed on `electrical` behind a weak driver of the first ECO
round; r22 built the second ECO round that resizes such drivers and buffers
heavily loaded macro pins, mended twice in a reused folder, and signed off;
r23 repeated that build from an empty folder, with the same database at
every stage.

No row is open in `signoff/pending`, and the file is gone. Its last row,
`rebuilt_elsewhere`, is closed by a build of release 1.1 on a second machine
with the recorded tools (section Use).

Weaknesses that are known and not closed:

* The four-state reset check on release 1.1's final netlist fails on
  scan_out[4] (Status); release 1.1's layout is frozen, so only releases
  1.2 and 1.3 mend it.
* A stage's key holds its command line, which names the checkout's absolute
  path, so a clone at another path rebuilds from the first stage even when
  every input's content is equal (run r26).
* The ECO's chain-end rule swaps a chain's last register with the one before
  it only; a chain whose last two registers both lack a reset stops the
  netlist stage, and none does in this layout.
* Release 1.1 has no spare cells, so the ECO adds cells in the base layers,
  and so will any later change unless spare cells are placed first.
* The mend of release 1.3 moves a pin that the netlist stage finds by the
  form that synthesis gave the offer (one NOR3 whose clear input is a NOR2
  of the two run registers). A layout whose offer has another form stops
  the stage, and its change must then be mapped anew.
* `+test=abortlog` cannot observe by itself that an accept fell in the
  abort cycle, since the bench reaches the design through its ports only.
  It relies on its sweep of ABORT times at the bench's clock periods; in
  sign-off's shared run without the mend it failed in the third of its
  sixteen aborted runs. In the runs of four buses it cannot tell whether the
  record of that fail was logged or dropped. It uses one-bit fails of one
  element only, and aborts neither with LOG_ENABLE 0 nor during the
  clear, the scan or the allocation.
* The netlist change of revision 2 is mapped by hand and spliced by a
  script; no tool derived it from the RTL. Its behaviour
  (`eco/rev2_change_ref.sv`) was also written by hand from the RTL patch.
  The proof against that behaviour and sign-off's `equiv` against the
  patched RTL's synthesis are what show it right. The condition under which
  it loads the new ID was found by a SAT miter against the patched
  synthesis, after a first version failed `equiv` (run r24).
* `+test=summary` checks the first read after each reset ends only to within
  one APB access; it makes drops only through a full log and never with
  FAILED low; no counter reaches saturation in it; it does not read
  RUN_SUMMARY across an APB reset during a run; sign-off runs it with one
  seed (16 other seeds passed by hand). The interval after START in which the
  counters can still show the previous run (design review, E1) is stated in
  the interface and not probed by the bench.
* The first ECO round of release 1.1's flow puts an sg13g2_buf_1 on eight
  loads on the worst setup path (0.73 ns of slew, `runs/r22.rst`); the trunk
  nets route on Metal2 to Metal5 like every clock net (design review, C5);
  and the scan chains are not stitched again, so 327 of the 589 hold buffers
  end at scan inputs (design review, C8).
* The weak-driver check bounds slew as well as load since commit d3a8cf1,
  after release 1.1's own checks ran; on release 1.1's final database it
  passes, with no pin over 1.0 ns (`runs/r23.rst`, section Later checks),
  and in run r24 it passed there again.

### Releases

| Release | Register map | Commit | Run | Result | Database | `make` target |
|---|---|---|---|---|---|---|
| 1.0 | revision 1 | 56a6467 | r16 | SIGNOFF PASS, also `signoff run --release` (31 passed, `runs/r16/release.txt`); own checks of that commit passed | final DEF e16279c90a8ec2ce, netlist d56e4e317e3f7620 | `make gds` at 56a6467 |
| 1.1 | revision 1 | 8e5592c | r23 | SIGNOFF PASS, also `signoff run --release` (31 passed, `runs/r23/release.txt`); every own check passed | final DEF 94163867a4978894, netlist 3b739a2c7973aa61 | `make gds` (`build/flow/final/`); views `views/1.1/` |
| 1.2 | revision 2 | fa8ac8d | r26 | SIGNOFF PASS (31 passed, `runs/r26/signoff.txt`), also `signoff run --release` (32 passed, `runs/r26/release.txt`); every own check passed | final DEF 514119cfbafb761a, netlist cacec23b85a8ffed | `make eco-gds` at fa8ac8d (`build/eco/final/`); views `views/` at fa8ac8d |
| 1.3 | revision 2 | b283db8 | r28 | SIGNOFF PASS in `make signoff` as one command (31 passed, `runs/r28/signoff.txt`); `signoff run --release` (32 passed, `runs/r27/release.txt`) on the same database in r27; every own check passed | final DEF eab926b2e2d1b816, netlist 20fc79d6a05765c2 | `make eco-gds` (`build/eco/final/`); views `views/` |

### Release 1.3 targets

The ECO's targets are `[[goal]]` entries of `signoff/mbist_eco.toml`
(specification, section Revision 2); the figures are sign-off's, run r28
(`runs/r28.rst`, `runs/r28/signoff.txt`), with release 1.2's (run r26)
beside them. Slow corner unless named.

| Figure | Target | 1.1 (r23) | 1.2 (r26) | 1.3 (r28) |
|---|---|---|---|---|
| `cells_moved` | 0 | - | 0 | 0 |
| `cells_added` | at most 300 | - | 153, and 6 antenna diodes | 153, and 6 antenna diodes |
| `cells_removed`, fillers apart | at most 300 | - | 0 | 0 |
| `nets_rerouted` | at most 600 | - | 542 | 550 |
| Setup slack, func | at least +0.266 ns | +0.296 ns | +0.296 ns | +0.297 ns |
| Hold slack, func, slow and fast | at least 0 | +0.070, +0.013 ns | +0.070, +0.014 ns | +0.071, +0.018 ns |
| Hold slack, shift, slow and fast | at least 0 | +0.171, +0.013 ns | +0.171, +0.014 ns | +0.171, +0.018 ns |
| `power_mw`, `clock_power_mw` | at most 58 and 22 mW | 53.13, 16.95 mW | 53.13, 16.95 mW | 53.13, 16.95 mW |
| Slew, sign-off's `electrical` | Liberty's limits | passes | passes | passes |
| Cells of drive 1 or 2 on nets over 0.2 pF or 1.0 ns (own check) | none | none | none | none |
| `test_clk` insertion and spread (own clock report) | at most 2.2 and 0.40 ns | 1.308 to 1.687 ns, 0.378 ns | 1.308 to 1.687 ns, 0.379 ns | 1.308 to 1.687 ns, 0.379 ns |
| Port registers from their clock's mean, slow, typ, fast (own port skew) | at most 300 ps | 212, 173, 143 ps | 212, 173, 143 ps | 212, 173, 143 ps |
| Four-state reset check on the final netlist (own check) | passes | fails on scan_out[4] | passes | passes |
| FAILS equal to records logged plus DROPS after an aborted run (`+test=abortlog`) | always | - | fails (BUS0_FAILS 32, 31 records, BUS0_DROPS 0) | passes |

Release 1.2's entry for `+test=abortlog` is the test's result on revision
2's RTL without the mend (run r27); its other entries are run r26's.
Release 1.3's figures of run r28 equal those of run r27, which built the
same database.

### Release 1.1 targets

Slow corner unless named; r16 is release 1.0, r23 release 1.1.

| Figure | r16 | Target | r23 |
|---|---|---|---|
| `test_clk` insertion, port to the latest register or macro clock pin | 3.621 ns | at most 2.2 ns | 1.687 ns |
| `test_clk` spread, latest less earliest register or macro clock pin | 1.245 ns | at most 0.40 ns | 0.378 ns |
| Port registers from their clock's mean, scan chain ends included, slow, typical, fast | 457 ps (scan ends 523 ps) | at most 300 ps | 212, 173 and 143 ps |
| `clock_power_mw`, bench workload | 29.7 mW | at most 22 mW | 16.95 mW |
| `power_mw`, bench workload | 66.0 mW | at most 58 mW | 53.13 mW |
| Setup slack, func | +0.266 ns | at least +0.266 ns | +0.296 ns |
| Hold slack, func, fast | +0.017 ns | at least 0 | +0.013 ns |
| Timing models against flat timing, every group, clock insertion arcs included | 53 ps, 155 ps | at most 30 ps | 14.6 ps, 7.9 ps |
| Hold cells | 1,762 | counted and explained | 589 hold buffers and 389 delay cells at macro inputs (`runs/r23.rst`) |
| Cells of drive 1 or 2 on nets over 0.2 pF | 40 | none | none |

The insertion and spread are the own clock report's (`scripts/clock_report.tcl`)
on the final database with extracted parasitics; sign-off's `clock_skew_ns`
reads 0.358 ns and its `port_skew_ns` 0.206 ns. Power and slacks are
sign-off's figures; the power goals are `[[goal]]` entries of
`signoff/mbist.toml`.

### Release 1.1 figures

| Target | Specification | Measured | Run |
|---|---|---|---|
| March C- over 512 words | 5,120 cycles | 5,120 cycles (`bench_march_cycles`) | r23 |
| Test clock, functional mode | 8.695 ns, 5% OCV, 0.26 ns uncertainty, all corners | setup slack +0.296 ns (slow), hold slack +0.013 ns (fast), extracted, reduced kit views | r23 |
| Scan shift mode | 40 ns | setup slack +3.899 ns, hold slack +0.013 ns | r23 |
| Size | estimate about 32,000 cells | 41,145 cells without ABC buffers (58,003 with them), 8,878 flops; 56,633 placed cells after both ECO rounds | r23 |
| Utilization | 52%, 4:1 outline | 51.95% at the floorplan, 57.4% after routing | r23 |
| Die area | 2,905,000 to 2,920,000 um2 | 2,919,177 um2 | r23 |
| Scan | 8 chains, chain 0 `apb_clk` only | chain 0 484 `apb_clk` flops, chains 1 to 7 1,199 or 1,200 `test_clk` flops; every chain returns its pattern | r23 |
| Port registers | within 300 ps of the mean clock arrival | every group, scan chain ends included, within 212 ps (own script, slow, typical and fast); sign-off's `port_skew_ns` 0.206 ns | r23 |
| Clock insertion | `test_clk` at most 2.2 ns, spread at most 0.40 ns, slow | 1.308 to 1.687 ns, spread 0.378 ns (own script) | r23 |
| Routing | Metal1 to Metal5, no violation | 0 router violations, 0 antennas, 3,469,515 um of wire | r23 |
| DRC, LVS | no marker, clean | DRC 0 markers; LVS 13 of 13 items clean (macros as black boxes) | r23 |
| IR drop | 3% per rail | 0.10% (1.18 mV), fed over the TopMetal1 pins | r23 |
| Power, bench workload | at most 58 mW, clock at most 22 mW (goals) | 53.13 mW, clock 16.95 mW | r23 |
| Testbench | every run passes | 15 of 15 bench items on the RTL; 22 of 22 gate-level items | r23 |
| Coverage | 90% of lines and branches | 99.1% of lines, 98.7% of branches | r23 |
| Mutants | 26 of 30 and 14 of 20 caught | 30 of 30 and 18 of 20; the two survivors are proved equivalent (`make proofs`) | r23 |
| Hand-off views | read back against the final database | abstract and pin order equal; models within 14.6 ps on every group, clock insertion arcs within 7.9 ps | r23 |

The figures come from `make signoff SIGNOFF_ARGS=--record` on commit 8e5592c
(`runs/r23.rst`, `runs/signoff.csv`). Run records are in `runs/`: r15 (the
first clean rebuild, extraction and cell views matched to sign-off, the hold
census), r16 (release 1.0), r17 (its rebuild, and where a build on another
machine parts), r18 to r22 (the way to release 1.1, above), r23 (release
1.1), r24 (release 1.1 again, and the ECO of release 1.2 left open), r25
(release 1.2), r26 (release 1.2 with every scan chain ending on a
register with a reset), r27 (release 1.3, the log record of a fail
accepted in the abort cycle) and r28 (release 1.3 by `make signoff` as one
command from an empty build folder). Release 1.0's figures are in `runs/r16.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `rtl/mbist.sv` |
| `tb/` | self-checking testbench (`mbist_tb`), four-state reset check, scan shift bench |
| `model/` | Python reference model; `gen_cases.py` writes `tests/cases/*.hex` |
| `tests/cases/` | generated expected results and the inputs of the project's own checks |
| `constraints/` | `mbist.sdc`, both modes (`SIGNOFF_MODE` = `func` or `shift`) |
| `flow/` | ORFS synthesis settings and the OpenROAD stages: `flow/flow.mk` to placement, `flow/back.mk` from the clock tree to GDS; `flow/eco.mk` and `flow/eco_rev2_*` the ECO of revision 2, which builds release 1.3 |
| `scripts/` | reduced cell views, cell-list check, placement check, scan shift, four-state check, port skew, wire-model fit |
| `signoff/` | sign-off configurations of release 1.1 (`mbist.toml`) and of release 1.3's ECO (`mbist_eco.toml`), the specification's limits |
| `doc/` | specification, interface, integration notes, design review |
| `eco/` | release 1.3: the patches of RTL and testbench for revision 2 of the register map and for the log record of a fail accepted in the abort cycle, the netlist change that the ECO splices in, the ECO's design description and release 1.1's hashes that its start must have |
| `views/` | release 1.3's hand-off views (generated by `make eco-views`); release 1.1's in `views/1.1/` (`make views VIEWS_DIR=views/1.1`) |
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
lock,design,bench,coverage,mutants`, the patches of revision 2 applied to a
copy and `signoff run signoff/mbist_eco.toml --only lock,design,bench` on it,
the flow through placement and repair,
the placement check on the placed database and on a database with planted
faults, and `signoff run --early` on the placed database. On 15 cores it takes
about half an hour.

Other targets:

| Target | What it does |
|---|---|
| `make flow` | synthesis to placement repair, and the placement check |
| `make gds` | release 1.1: clock tree, global and detailed route, fill, both ECO rounds of its flow, final views and the GDS in `build/flow/final/` |
| `make eco-gds` | release 1.3: `make gds`, then the ECO of revision 2 on its final database (netlist change, placement, routing, timing, final views, GDS) in `build/eco/final/` |
| `make signoff` | releases 1.1 and 1.3: the hand-off views of release 1.1 and its whole sign-off run into `build/signoff/mbist/`, its own checks, then the ECO, its hand-off views, the whole sign-off run of `signoff/mbist_eco.toml` into `build/signoff/mbist_eco/` and the ECO's own checks; fails unless both give SIGNOFF PASS and every own check passes |
| `make eco-handoff`, `make eco-views` | release 1.3's hand-off views in `build/eco/handoff/`, and their released copies in `views/` |
| `make eco-own-checks` | the own checks on release 1.3's final database, netlist and views, with the planted failures of the start check and of the netlist stage's log offer rule and the four-state check on the patched RTL and on the ECO's netlist |
| `make eco-src`, `make eco-bench` | the patched copy of revision 2 in `build/eco/src/`, and the ECO configuration's lock, design and bench checks on it |
| `make own-checks` | scan shift, port skew and its planted case, clock insertion, weak drivers and their planted case, cell list, floorplan check on the final database, four-state check, and the read-back of the hand-off views with its planted case |
| `make handoff`, `make handoff-check`, `make views VIEWS_DIR=views/1.1` | release 1.1's hand-off views in `build/handoff/`, their read-back, and the released copies in `views/1.1/` |
| `make proofs` | equivalence proofs of the two mutants that no test can kill |
| `make hold-census` | where the hold buffers of the final database sit |
| `make flow-rebuild` | every result from committed files |
| `make cases` | regenerate the expected results of the bench |

A stage is redone only when the content of its inputs or its command line
changes; the command line names the checkout's absolute path. The tools and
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
same version labels and whose tool hashes were not recorded, gave the same DEF
through global route and a different detailed route, and its Liberty models
then failed `rebuilt`. A build of release 1.1 (commit 00e6577) from an empty
folder on a second machine of this kind, whose tool and kit hashes equal
`runs/r23/tools.txt` and the `0_kit` lines of `runs/r23/hashes.txt`, gave r23's
hash at every stage, through detailed route (`11_route` DEF 767870fc6f608e7a)
to the final database (DEF 94163867a4978894, final.odb 07af67a272e77fb5), and
SIGNOFF PASS with 31 checks passed and every own check passing, with the
figures of the tables below. That build was reported with its hashes; its logs
are not in this repository. In run r24 a fresh clone on this machine, built
from an empty folder, gave r23's hash at every stage and the committed views
of release 1.1 file for file. The repeat therefore holds across machines for
the recorded tool build, and the former open row `rebuilt_elsewhere` is
closed. A build whose tools hash otherwise is to be compared with the release
stage by stage, by the hashes that `make` prints.

## Sign-off and the project's own checks

`signoff run signoff/mbist.toml` is the sign-off. Only its verdict SIGNOFF
PASS counts as signed off. The project's own scripts cover what the command
does not measure:

| Script | What it checks | Last run |
|---|---|---|
| `scripts/check_cells.py` | no instance outside the approved list, 16x cells on clock nets only | every netlist the flow writes (final netlist of r23: 56,641 instances, 91 16x cells, all on clock nets); fails on `tests/cases/bad_cells.v` as it must |
| `scripts/check_floorplan.tcl` | utilization, die aspect, keep-outs, pin sides and order, macro orientation, chains, layers | every CI run on the placed database, and the final database of r23; fails on the nine planted faults of `tests/cases/floorplan_bad.tcl` |
| `scripts/xcheck.sh` | no control output unknown after reset, four-state (Icarus); with a netlist argument, on that netlist in place of the RTL's top | every CI run on the RTL; r26 to r28 on the patched RTL and final netlist of releases 1.2 and 1.3 (both pass); on release 1.1's final netlist and on r25's of release 1.2 it fails on scan_out[4] (r25, r26) |
| `scripts/scan_shift.sh NETLIST` | a shift through every chain, chain membership by clock domain | final netlist of r23: 8 chains return their pattern; fails on broken chains |
| `scripts/port_skew.tcl` | port registers within 300 ps of their clock's mean arrival, per port group and corner, scan chain ends included | final database of r23 with extracted parasitics: passes, worst 212 ps (bus 2, slow); it failed on r17 at the scan chain ends, and `make port-skew-bad` makes it fail on a planted late leaf, as it must |
| `scripts/clock_report.tcl` | each clock's insertion, mean and spread over its register and macro clock pins, slow and fast; fails over 2.2 ns or 0.40 ns of `test_clk` at the slow corner | final database of r23: passes, 1.308 to 1.687 ns, spread 0.378 ns; it failed on r19's spread (0.588 ns) and on both figures of r17 |
| `scripts/weak_drivers.tcl` | no cell of drive 1 or 2 on a net of over 0.2 pF, or on a net with a pin over 1.0 ns of slew, at the slow corner | final database of r23: passes at d3a8cf1, no pin over 1.0 ns; r16's had 40 drivers over the load bound and failed. Before d3a8cf1 it bounded load only and passed r21's sg13g2_buf_1 at 2.53 ns; at d3a8cf1 it fails a planted sg13g2_buf_1 under the load bound (`tests/weak_drivers/slow_buffer.tcl`, `make weak-drivers-bad`) |
| `flow/eco_start_check.sh` | the ECO starts from release 1.1's final database: the build's hashes of its DEF and netlist equal `eco/release_1.1.txt` | r24 to r28: passes on release 1.1's build before every netlist stage of the ECO; `make eco-start-check-bad` fails it on a changed DEF hash, as it must |
| `flow/eco_rev2_change.sh` | the netlist change of revision 2, mapped by hand, equals its behaviour (`eco/rev2_change_ref.sv`): a SAT miter over every input, with the cells' functions from the slow Liberty | r25 to r28: proved before the splice; `make eco-change-proof-bad` fails it, with a counterexample, against a reference that reads RUN_SUMMARY at the wrong offset |
| log offer rule in `flow/eco_rev2_netlist.tcl` | before the ECO moves the clear's pin of an analyzer's offer gate: the gate is one NOR3, exactly one input traces back through buffers and inverters to a NOR2 of `run_start_q` and `run_abort_q` with odd polarity, and the other two inputs depend on neither run register | r27 and r28: holds on each of the four buses; `make eco-offer-rewire-bad` plants `run_start_q` on bus 0's log enable pin, and the stage fails naming that pin, as it must |
| `scripts/readback_views.py` (`make handoff-check`) | each port group of the timing models and their clock tree arcs within 30 ps of flat timing of the final database; the arcs are compared with flat latency without the port's driving cell, as the models measure it | views of r23: passes, groups within 14.6 ps, arcs within 7.9 ps; it failed on r16's views (53 ps); `make handoff-check-bad` makes it fail on a model with an arc 0.1 ns late, as it must |
| `open_nets` in `flow/back_setup.tcl` | after every detailed route, no net whose wire leaves a pin apart; such a net is routed again, and the stage fails if it stays open | every routing stage; it found the two open trunk nets of r18's first ECO round, four and three in r19's ECO rounds and seven in r21's first ECO round, which were routed again |
| `scripts/fit_wire_rc.py` | per-layer wire resistance and capacitance fitted to an extraction | r12's routed database; its figures are in `flow/wire_rc.tcl` |

In run r24, `make own-checks` passed again on release 1.1's database
(`runs/r24/own_checks_1.1.txt`). In run r25 every own check of release 1.2
(`make eco-own-checks`) ran on its final database, netlist and views
(`runs/r25/own_checks.txt`): the start check, scan shift, port skew (worst
212 ps), clock report, weak drivers, cell list, floorplan, the four-state
check on the patched RTL and the read-back of the views passed, and each
planted case failed as it must, among them the proof of the netlist change
against a wrong reference (`make eco-change-proof-bad`). The four-state
check on the final netlist (`make eco-xcheck-netlist`) failed on scan_out[4].
In run r26, with every chain ending on a register with a reset, every own
check of release 1.2 passed, that one among them (`runs/r26/own_checks.txt`);
on release 1.1's final netlist it still fails the same way. In run r27
every own check of release 1.3 passed and every planted case failed as it
must (`runs/r27/own_checks.txt`), and `make own-checks` passed on release
1.1's database built in that run (`runs/r27/own_checks_1.1.txt`). In run
r28 both sets passed again within `make signoff`
(`runs/r28/make_signoff.txt`).

The IR-drop figure of sign-off feeds each rail over its 136 pin shapes on
TopMetal1, where the SoC's grid joins the block; no own drop analysis stands
beside it.

The flow's extraction and wire model scale capacitance by 1.12 and 0.88 as
sign-off does, and sign-off times the cells with the reduced views that the
flow closes on. The flow's final slacks of r23 equal sign-off's (setup
+0.296 ns, hold +0.013 ns at the fast corner).
