r27: release 1.3, the log record of a fail accepted in the abort cycle
======================================================================

Run r27 mends a fault of release 1.2 against the interface's section Log:
a fail that an analyzer accepts in the cycle in which ABORT
reaches it is counted in BUSN_FAILS, but its record is neither offered to
the log nor counted in BUSN_DROPS. The mend is one RTL line, made as a patch
of revision 2 and, in the layout, as a pin moved in each bus by the ECO's
netlist stage. The ECO of revision 2 on release 1.1's routed database now
builds release 1.3. Tools: ``runs/r27/tools.txt``, equal to r26's. The flow
ran at 8 threads, sign-off at 4 and 8 jobs side by side on the 15 CPUs.

Release 1.1 from an empty folder
--------------------------------

The run began on a replaced machine with an empty build cache, of the same
kind but with another processor (``runs/r27/host.txt``: an Intel Xeon with
AVX-512, where r26's was an AMD EPYC). ``make gds handoff`` built release
1.1 from the kit's views in this checkout. Every stage hash equals r23's
(``runs/r27/hashes_1.1.txt`` against ``runs/r23/hashes.txt``), file hashes
included, through detailed route (11_route DEF 767870fc6f608e7a) to the
final database (DEF 94163867a4978894, final.odb 07af67a272e77fb5, netlist
3b739a2c7973aa61). The global route's database, whose file hash differed in
r26, is equal here too.

The cause
---------

The analyzer registers its log offer as ``accept && log_enable &&
!run_abort``, while ``accept`` is not gated by ``run_abort`` and the fail
counter counts it. ``fail_ready`` is registered, so it is still high in the
cycle in which ``run_abort`` arrives, and a fail offered by the queue in that
cycle is accepted. That fail is counted, and its record is lost. The log
and the drop counters have no input from ``run_abort``, and the run's end
waits 15 cycles after ABORT and for empty log buffers, so a record offered
one cycle after ABORT reaches the log or a drop counter before BUSY reads 0.
No other fail is counted in the abort cycle: the fail encoder and the queue
push nothing then, and the queue's clear drops only fails that were never
accepted.

The mend
--------

``eco/abort_rtl.patch`` removes the ``!run_abort`` term, so the record of
every accepted fail is offered. It is applied after revision 2's patches by
``make eco-src``. The patched RTL synthesizes to 58,292 cells with ABC
buffers (revision 2 alone: 58,140); synthesis merges a few equal registers
differently again (``u_allocator.row_cover``, ``analyzer_aborted``,
``u_log.write_ptr``), which ``equiv`` takes as merged registers.

The test
--------

``eco/abort_tb.patch`` adds ``+test=abortlog`` to the bench of the patched
copy. Sign-off's bench allows twelve runs and the ECO configuration has
twelve, so the test runs after ``summary`` in the same run
(``+test=summary +seed=12 +also=abortlog``). It aborts sixteen runs of one
element (eight reads a word) with every read failing: eight with bus 0
alone, ABORT 230 to 300 ``apb_clk`` cycles after START in steps of 10, and
eight with all four buses, 260 to 470 cycles in steps of 30. The steps are an
odd number of ``test_clk`` cycles, so about half the aborts fall in a cycle
with an accept. After BUSY reads 0 it reads STATUS, LOG_STATUS, FAILS, DROPS
and STALLS, reads them again 40 cycles later, drains the log, and checks for
each bus that its records are its first fails in order and that FAILS equals
the records logged plus DROPS; with bus 0 alone DROPS must be 0. Over the
sweep at least one run must drop records and one must fill the log.

On the patched copy, ``signoff run signoff/mbist_eco.toml --only
lock,design,bench``:

* without the mend (``eco/abort_rtl.patch`` reversed in the copy): **fail**,
  ``bus 0: BUS0_FAILS 32, but 31 records logged and BUS0_DROPS 0`` in the
  third aborted run (``runs/r27/abortlog_without_mend.txt``); the other 12
  runs passed;
* with it: **pass**, 16 of 16 items, every aborted run adding up
  (``runs/r27/abortlog_mend.txt``; the last run of four buses: FAILS 288,
  288, 268, 264, DROPS 160, 160, 140, 136, 128 records of each bus, log
  full).

By hand, with Verilator, on the test alone (``+test=abortlog``, seed 13,
whose random draws differ from those of the shared run) and a probe outside
the project that printed every accept in a cycle with ``run_abort`` high,
the aborted runs that failed without the mend were exactly the runs with
such an accept, at FAIL_QUEUE_DEPTH 4 and 16. With the mend, seeds 1 to 16
passed at both depths, each with two to six such runs of one bus and three
to six of four buses. ``signoff run
signoff/mbist_eco.toml --only lock,design,bench,coverage,mutants -j 4``
passed on the patched copy (mutants 2 of 2; the survivors are the two
control mutants of every earlier run).

The netlist change
------------------

Synthesis made each analyzer's next log offer one NOR3 of the inverted log
enable, the bus's clear (``run_start_q`` or ``run_abort_q``, through a NOR2
and an inverter) and the inverted accept. The ECO's netlist stage
(``flow/eco_rev2_netlist.tcl``, section "the log offer in the abort cycle")
finds that gate from each ``log_valid`` register's D pin, identifies the
clear's pin by tracing back through buffers and inverters to a NOR2 of the
two run registers, checks that the other two inputs depend on neither run
register, and moves the clear's pin to the nearest net of ``run_start_q``'s
buffer tree. The gate then gives ``log_enable && accept && !run_start``,
the mended RTL. Four pins move, no cell is added, and six nets change
(``runs/r27/netlist_change.txt``):

.. code-block:: text

   u_bus0.u_analyzer.log_valid: _66379_/B moved from net21532 to net23954, driven 134.6 um away
   u_bus1.u_analyzer.log_valid: _66821_/B moved from net21540 to net23894, driven 23.5 um away
   u_bus2.u_analyzer.log_valid: _67189_/B moved from net21532 to net23954, driven 183.4 um away
   u_bus3.u_analyzer.log_valid: _67594_/B moved from net21538 to net23864, driven 54.1 um away

``make eco-offer-rewire-bad`` plants ``run_start_q`` on bus 0's log enable
pin; the stage fails and names it (``_66379_/A ... depends on
u_bus3.run_start_q``), as it must. ``signoff run signoff/mbist_eco.toml
--only equiv,frozen`` on the final database passed before the whole run.

The build
---------

``make eco-gds eco-handoff`` on the build above:

* ``e2_netlist``: revision 2's 153 cells, 14 next-state pins, five decode
  loads and chain 4's end as in r26, and the four pins above.
* ``e3_place``: the 153 cells in free sites, no cell of the start moved.
* ``e4_route``: 393 touched nets (r26: 387), 240 wires removed and routed
  again, no cell added or resized by the repair, detailed routing ended at 0
  violations, six antenna diodes as in r26 and no antenna violation after
  them, 213 fillers of the start removed (``runs/r27/route.txt``).
* ``e5_timing``, round 1 on extraction: 4,601 endpoints behind the touched
  nets (r26: 713, since ``run_start_q``'s nets reach most of each bus),
  worst setup +0.297 ns, worst hold +0.053 ns, no hold or electrical miss;
  the database is final (``runs/r27/timing.txt``).

Stage hashes: ``runs/r27/hashes.txt`` (final DEF eab926b2e2d1b816, netlist
20fc79d6a05765c2). Pictures: ``runs/r27/layout.png`` and ``units.png``.

Own checks
----------

``make eco-own-checks`` on the final database after its sign-off
(``runs/r27/own_checks.txt``): every check passed and every planted case
failed as it must, the new ``eco-offer-rewire-bad`` among them. The
four-state check passes on the patched RTL and on the final netlist, scan
shift returns every chain's pattern (chain 4 ends on u_log.read_ptr[3]),
port registers lie within 212, 173 and 143 ps of their clock's mean at
slow, typ and fast, and ``test_clk`` reaches its pins from 1.308 to 1.687
ns at the slow corner (spread 0.379 ns). The read-back of the views agrees
with flat timing within 14.6 ps on every group and 7.9 ps on the clock arcs
(``runs/r27/readback.txt``). ``make own-checks`` passed on release 1.1's
database of this run (``runs/r27/own_checks_1.1.txt``).

Hand-off views
--------------

``make eco-views`` wrote release 1.3's views into ``views/``. The abstract
and pin order equal release 1.2's. Against release 1.2's timing models,
compared entry by entry with a script outside the project, the largest
change is the setup of apb_paddr[3] at the slow corner, 4.838 to 4.889 ns
(+52 ps; 30 ps at typ, 17 ps at fast); every other entry moves by at most
18 ps (apb_paddr[13]). The nets that the ECO touches, the APB address among
them, were routed again.

Sign-off
--------

``signoff run signoff/mbist_eco.toml --record -j 8`` on that database, at
commit 77d7270, gave **SIGNOFF PASS** (31 passed; not applicable: levels,
faults, record; ``runs/r27/signoff.txt``) in 64 minutes, DRC the longest
check (57 minutes). ``frozen`` found ports, pins, pin order, outline and
clock tree of release 1.1 unchanged; ``equiv`` proved the layout equal to
the mended RTL's synthesis with scan_en at 0; ``bench`` 16 of 16 with the
shared run of ``summary`` and ``abortlog``; ``mutants`` 2 of 2; ``gatesim``
24 of 24; ``drc`` 0 markers; ``lvs`` 13 of 13; ``slack`` 39 of 39;
``electrical`` 19 of 19; ``goals`` 15 of 15. ``record`` renewed the ECO's
rows of ``runs/signoff.csv``; against r26, synth_cells (58,292 for 58,140),
hold slack (+0.018 for +0.014 ns), setup slack (+0.0002 ns), power
(+0.0005 mW) and wire length (+176 um) moved. ``signoff run
signoff/mbist_eco.toml --release -j 8`` then gave **SIGNOFF PASS** on the
same build (32 passed, ``record`` 18 of 18 against those rows;
``runs/r27/release.txt``). Release 1.1's ``signoff run signoff/mbist.toml
--record -j 4``, beside the ECO's stages, gave **SIGNOFF PASS** (30 passed;
not applicable: frozen, levels, faults, record), and its rows of
``runs/signoff.csv`` are unchanged.

Figures against the ECO's targets, sign-off's unless an own check is named:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - r26 (release 1.2)
     - r27 (release 1.3)
   * - ``cells_moved``
     - 0
     - 0
     - 0
   * - ``cells_added`` (antenna diodes apart)
     - at most 300
     - 153, and 6 diodes
     - 153, and 6 diodes
   * - ``cells_removed``, fillers apart
     - at most 300
     - 0
     - 0
   * - ``nets_rerouted``
     - at most 600
     - 542
     - 550
   * - Setup slack, func, slow
     - at least +0.266 ns
     - +0.296 ns
     - +0.297 ns
   * - Hold slack, func, slow and fast
     - at least 0
     - +0.070, +0.014 ns
     - +0.071, +0.018 ns
   * - Hold slack, shift, slow and fast
     - at least 0
     - +0.171, +0.014 ns
     - +0.171, +0.018 ns
   * - ``power_mw``, ``clock_power_mw``
     - at most 58 and 22 mW
     - 53.13, 16.95 mW
     - 53.13, 16.95 mW
   * - ``clock_skew_ns``, ``port_skew_ns``
     - -
     - 0.358, 0.205
     - 0.358, 0.205
   * - ``ir_drop_pct``
     - at most 3%
     - 0.098%
     - 0.098%
   * - Placed cells, wire
     - -
     - 56,792, 3,491,398 um
     - 56,792, 3,491,574 um
   * - ``+test=abortlog``: FAILS equal to records logged plus DROPS
     - always
     - fails (revision 2's RTL without the mend)
     - passes

What was not done
-----------------

* ``make signoff`` did not run as one command: its parts ran one by one on
  this checkout's build with the target's commands (release 1.1's sign-off
  at 4 jobs in place of 8). Its last run as one command is r26's.
* The test cannot itself see that an accept fell in the abort cycle (the
  bench reaches the design through its ports only); it was seen by the
  probe outside the project and by its failure without the mend.
* The test was not run on a gate-level netlist of release 1.2, only on
  revision 2's RTL without the mend; sign-off's ``gatesim`` runs it on
  release 1.3's netlist, where it passes.
* The first lines of the ECO's stage scripts still name release 1.2, for
  which they were written; they were left so, since a changed script
  rebuilds its stage and every later one.
