r24: release 1.1 signed off again, and the ECO of release 1.2 (open)
=====================================================================

Run r24 has three parts: release 1.1's configuration run again on r23's
build, a build of release 1.1 from an empty folder in a fresh clone, and the
first build of the ECO of release 1.2 (register map revision 2, specification
section Revision 2) on release 1.1's final database. The ECO is not finished:
its routing stage did not end clean with the electrical repair that it needs,
so release 1.2 has no final database and no whole sign-off run; the best
routed database was judged in part (section Measured on the best routed
database). Tools: ``runs/r24/tools.txt`` (the hashes of r17 and r23).

Release 1.1 on r23's build
--------------------------

r23's build folder was reused in a clone at the path of r23's build, where
every stage's key matched (``make final``: every stage up to date). With the
configuration of commit c486f3f, whose only change for release 1.1 is that
its views are compared from ``views/1.1/``, ``signoff run signoff/mbist.toml
--record -j 2`` gave **SIGNOFF PASS** (30 passed; not applicable: frozen,
levels, faults, record; ``runs/r24/signoff_1.1.txt``). ``record`` wrote
figures equal to those of ``runs/signoff.csv``, which is unchanged.
``signoff run signoff/mbist.toml --release -j 6`` then gave **SIGNOFF PASS**
(31 passed; ``runs/r24/release_1.1.txt``), with ``record`` 18 of 18.
``make own-checks`` passed every own check on the same database
(``runs/r24/own_checks_1.1.txt``), among them the weak-driver check with its
slew bound (no pin over 1.0 ns). The figures are r23's: setup +0.296 ns,
hold +0.013 ns, power 53.13 mW, clock 16.95 mW, IR drop 0.098%.

Release 1.1 from an empty folder
--------------------------------

Commit f27e188, whose flow, RTL, constraints and testbench are release
1.1's, was cloned afresh into an empty build folder and built with ``make gds
handoff`` at 8 threads, on 6 to 8 of the 15 CPUs while other runs used the
rest. Every stage from ``0_kit`` to ``15_gds`` gave the hashes of r23
(``runs/r23/hashes.txt``), and the hand-off views it wrote equal the
committed ``views/1.1/`` file for file. No sign-off was run on this build.

The ECO of release 1.2
----------------------

The patches of revision 2 are applied to a copy (``make eco-src``), and the
patched RTL is synthesized as release 1.1's was (stage ``e1_synth``):
58,140 cells with ABC buffers. Synthesis merges a few equal registers
differently from release 1.1's (``u_allocator.row_cover``), which the
equivalence check takes as merged registers.

On the patched copy, ``signoff run signoff/mbist_eco.toml --only
lock,design,bench,coverage,mutants -j 4`` passed every check: the 12 bench
runs, coverage, and the mutants, whose two survivors are the two of release
1.1 that ``make proofs`` proves equivalent.

Netlist change (stage ``e2_netlist``, ``runs/r24/netlist_change.txt``): the
module ``eco/rev2_change.sv``, synthesized alone with the approved cells, has
141 cells. The script finds each of its nets by query: the Q nets of the
registers it reads (the window state machine's Decode bit, request_addr, the
192 counter bits, the access state bits and warm_count), the nets after the
APB port buffers, and the D pins of window_rdata[11:0] and prdata[1:0], which
it moves to the change's outputs. The five decode loads of apb_paddr[3] move
to the change's decode nets; the data path of window_addr[1] keeps the port
bit. Before any edit the stage checks that its start is release 1.1's
(``flow/eco_start_check.sh``: final DEF 94163867a4978894, netlist
3b739a2c7973aa61).

``signoff run signoff/mbist_eco.toml --only equiv`` on this netlist:

* first try, with bit 0 of the access state machine high as its Idle state:
  **fail**, prdata[0] and prdata[1] differ from the patched synthesis. A SAT
  miter of the two next-state cones (yosys, outside the project) gave a
  counterexample with every state bit low, in which both syntheses load the
  ID; both load it when bits 0, 1 and 3 are low;
* second try, with that condition: **pass**, 8,883 of 8,883 registers' next
  states, 435 of 435 outputs and 1,552 of 1,552 macro inputs proved equal.

Placement (stage ``e3_place``): each new cell goes into the run of filler
sites nearest its target, the fillers under it are removed, and no cell of
release 1.1 moves (the stage checks master, place and orientation of every
start cell). ``signoff run --only frozen`` on the placed database: ports,
pins, pin order, outline and clock tree unchanged; cells_added 141,
cells_removed 0, cells_moved 0, nets_rerouted 0 (fillers are not counted).

Routing
-------

The routing stage (``e4_route``) routes every net globally, then repairs the
touched nets electrically with every other net and every start cell held by
dont_touch, places the repair's buffers like the change's cells, removes the
touched nets' wires and routes them again. Antennas are repaired with diodes
placed beside the reported pins. Its runs, in order, each with the cause
found and the change made for the next:

1. Cells at the mean of all pins on their nets. ``repair_antennas`` stopped
   with DPL-0036: its legalizer could not place a diode among the fillers.
2. ``repair_antennas -jumper_only``: three rounds mended none of the seven
   antenna violations. The stage's own diodes (ten) then mended them, but
   rerouting two clock nets that detailed routing had left open gave one new
   violation, and the stage failed on it. The antenna check now repeats after
   every route, three passes at most.
3. The route ended clean, and the stage failed its own check of the start
   cells: filler_placement had named new fillers after removed ones. New
   fillers now get names of their own.
4. The route ended clean (11 diodes). The timing stage then found setup
   +0.001 ns at window_rdata[0]: the last gate of each summary bit sat 1 mm
   from its register (0.24 pF and 1.5 ns of slew at the D pin).
5. Cells at the mean of their loads alone: detailed routing stalled at about
   2,150 violations beside test_ctrl's counter multiplexer, where every gate
   of the summary then sat. Stopped.
6. The cell that drives a register's D pin at that register, every other
   cell at the mean of its pins: the route ended clean (four diodes). The
   timing stage measured setup +0.284 ns at window_rdata[2] (target
   +0.266 ns) and hold +0.113 ns on the touched paths; its electrical repair
   on extraction then added 70 buffers on slow nets of the summary decode
   (a nor3_1 at 2.5 ns of slew), and the detailed route of those stalled at
   6 to 12 violations. Stopped. The electrical repair moved to the routing
   stage, on estimated wires.
7. With wires estimated from global routes, the repair stopped with
   RSZ-0074 on a touched net.
8. With wires estimated from placement, the repair added 73 buffers and
   resized 26 cells of the change; detailed routing stayed at 6 to 8
   violations. Stopped.
9. Detailed routing bounded to ten iterations, then the wires of the nets
   that remaining violations name removed and routed again: 7 violations,
   then 12. They are Metal2 and Via1 shorts and spacing between new nets
   and old ones at the pins of new cells that abut old ones, in the counter
   region of test_ctrl (x 1,500 to 1,720 um). Stopped.
10. A free site kept beside each new cell: 9 violations after ten
    iterations, 17 after their 15 nets were routed again
    (``runs/r24/eco_try10_drc.txt``, the last report). Stopped.

Measured on the best routed database
------------------------------------

Try 6 routed clean, before any electrical repair. It ran with the placement
rule of commit b8cd77e (the one the stage now uses) and the routing stage of
commit 45508db, whose electrical repair saw no wire on the new nets and added
only two fanout buffers. Its database (``e4_route.odb``) was taken through
release 1.1's final stage by hand (``flow/final.tcl`` and the three
extractions, into a folder of its own), and ``signoff run
signoff/mbist_eco.toml --only
frozen,equiv,structure,timing,power,routing,antenna,placement`` judged it
(``runs/r24/eco_try6_signoff.txt``): **SIGNOFF FAIL**, 14 passed, failed
``electrical``. Its figures against the ECO's targets:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - r23 (release 1.1)
     - r24, try 6
   * - ``cells_moved``
     - 0
     - -
     - 0
   * - ``cells_added``
     - at most 300
     - -
     - 143 (141 of the change, 2 fanout buffers), and 4 antenna diodes
   * - ``cells_removed``, fillers apart
     - at most 300
     - -
     - 0
   * - ``nets_rerouted``
     - at most 600
     - -
     - 558
   * - Setup slack, func, slow
     - at least +0.266 ns
     - +0.296 ns
     - +0.284 ns
   * - Hold slack, func, slow and fast
     - at least 0
     - +0.070, +0.013 ns
     - +0.071, +0.018 ns
   * - Hold slack, shift, slow and fast
     - at least 0
     - +0.171, +0.013 ns
     - +0.163, +0.018 ns
   * - ``power_mw``, ``clock_power_mw``
     - at most 58 and 22 mW
     - 53.13, 16.95 mW
     - 53.14, 16.96 mW
   * - ``clock_skew_ns``, ``port_skew_ns`` (sign-off)
     - -
     - 0.358, 0.206
     - 0.358, 0.206
   * - Placed cells, wire
     - -
     - 56,633, 3,469,515 um
     - 56,780, 3,502,888 um

``frozen`` passed (ports, pins, pin order, outline and clock tree of release
1.1 unchanged) and ``equiv`` passed against the patched RTL's synthesis.
``electrical`` failed on 17 pins over the slew limit of 2.507 ns at the slow
corner, worst 3.976 ns at ``eco_rev2_012/A2``, behind the sg13g2_nand3_1
``eco_rev2_011`` on 0.292 pF. The weak-driver check fails 33 cells of drive 1
of the change (7 over 0.2 pF, 33 over 1.0 ns of slew;
``runs/r24/eco_try6_weak_drivers.txt``). These are the gates of the summary
that sit between the counters and test_ctrl at the mean of their pins, with a
long net to the next level. The checks that need the GDS, the hand-off views
or a long run (``drc``, ``lvs``, ``rebuilt``, ``rtl``, ``gatesim``, ``ir``,
``macros``, ``grid``, ``crossings``, ``size``) were not run on it.

Not done, for the next run
--------------------------

* Mend the weak gates without buffers in the counter region: every
  buffering of this run (70 on extraction, 73 on placement estimates) left
  detailed routing short of clean in the counter region of test_ctrl. The
  seven worst drivers are sg13g2_nand3_1, which the approved list has at
  drive 1 only, so sizing alone cannot mend them: the change is to be mapped
  so that a net that leaves its region has a driver of drive 2 or more, and
  each level of a summary tree placed at the counters that it reads.
* Then the timing stage, the final stage, the GDS, the hand-off views of
  release 1.2, ``make signoff`` with both configurations, ``--release`` on
  both, and the ECO's own checks.
