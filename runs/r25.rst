r25: release 1.2, the ECO of register map revision 2
====================================================

Run r25 finishes the ECO of release 1.2 (register map revision 2,
specification section Revision 2) that run r24 left with its routing open.
It ran in the clone that holds r23's build of release 1.1, where every stage
of release 1.1 was up to date, so the ECO started from release 1.1's final
database; the start check passed on it (final DEF 94163867a4978894, netlist
3b739a2c7973aa61). Tools: ``runs/r25/tools.txt``, equal to r24's. The flow
ran at 8 threads on 8 of the 15 CPUs.

The cause that r24 left
-----------------------

In r24 the netlist change was the behavioural module synthesized alone, and
its 141 cells were placed at the mean of the pins on their nets. The
counters that RUN_SUMMARY reduces sit at x 1,500 to 1,910 um, and eight of
the twelve window_rdata registers that take it at x 290 um (positions read
from release 1.1's final database). The OR trees therefore had inner nets
that ran across the block behind drive-1 gates (up to 0.29 pF and 4.0 ns of
slew behind an sg13g2_nand3_1, which the approved list has at drive 1 only),
and every buffering of those nets left detailed routing short of clean in
the counter region of test_ctrl.

The change as mapped now
------------------------

``eco/rev2_change.sv`` is now mapped by hand to approved cells, with the
layout in view:

* each summary bit is reduced beside its counter in three levels (six
  sg13g2_nor3_1 or sg13g2_nor2_1, two sg13g2_nand3_1, one sg13g2_o21ai_1
  that also gates it with the read of offset 2), and driven to its
  register by one sg13g2_inv_8; the only gate at the register is an
  sg13g2_or2_1 with the old next state;
* the read of offset 2 is decoded beside request_addr and sent to the twelve
  gates by two sg13g2_buf_4 of six loads each (the block's fanout limit is
  8);
* the APB decode and the ID read sit between the APB port buffers and the
  registers they load; the two gates that reach across (about 250 um) are
  of drive 2.

Its behaviour is the former module, kept as ``eco/rev2_change_ref.sv``. The
netlist stage proves the two equal first (``flow/eco_rev2_change.sh``: a
yosys SAT miter over every input, with the cells' functions read from the
slow corner's Liberty); ``make eco-change-proof-bad`` shows the proof
failing, with a counterexample, against a reference that reads RUN_SUMMARY
at offset 3. The mapped change has 153 cells (``runs/r25/netlist_change.txt``).

The placement rule changed with it: a cell that drives a register's D pin
goes to that register, and every other cell to the mean of the drivers of
its inputs (new cells counted at their targets), so that each gate sits
beside what it reads. The stage now also writes the slew at the loads of
each net of the change on parasitics estimated from placement
(``runs/r25/place_slew.txt``).

Tries
-----

1. The mapping above with an sg13g2_inv_4 as the driver of each summary bit
   and one sg13g2_buf_4 for the read. Worst slew of the change's nets on
   placement estimates: 0.80 ns, behind the sg13g2_nor3_1 and sg13g2_nor2_1
   of the ID read; these two became drive 2 (then 0.63 ns, behind an
   sg13g2_inv_4). The routing stage's repair added two sg13g2_buf_1 on the
   read net of 12 loads (fanout limit 8), and the route ended clean with two
   antenna diodes. In the timing stage the resizer found one slew violation
   and put an sg13g2_buf_1 in the middle of an sg13g2_inv_4 net of the
   summary, which runs from about x 1,760 um to a window_rdata register at x 290
   um. The flow's timer on the extraction of the routed database (a script
   outside the project) gave that net 0.90 ns of slew at its far end, over
   the flow's bound of 0.8 ns, and no other pin of the change over it.
   Stopped in the second round: the sg13g2_buf_1 would drive about half a
   millimetre of that net. Each summary bit's driver became an sg13g2_inv_8, the
   read got two buffers, and the timing stage now runs its electrical repair
   only when the extraction shows a miss on a touched net (the resizer
   there reports that it has no estimated parasitics, EST-0027).
2. The change as described above. Worst slew on placement estimates 0.520
   ns. The routing stage's repair added no cell and resized none; 384
   touched nets, 231 wires removed and routed again; detailed routing ended
   at 0 violations; the antenna check then found four violations, one
   diode went beside each pin, and after their nets were routed again
   (0 violations) the check found none (``runs/r25/route.txt``). 211 fillers of the start gave their
   sites. The timing stage's first round, on extraction of the routed database: 703
   endpoints behind the touched nets, worst setup +2.621 ns (at
   window_rdata[9]), worst hold +0.104 ns, no hold miss under the 0.02 ns
   margin, and no pin of a touched net over a slew, capacitance or fanout
   limit, so the database was final (``runs/r25/timing.txt``). The final
   stage, GDS and hand-off views followed (``make eco-handoff``), and ``make
   eco-views`` wrote release 1.2's views into ``views/``.

The stage hashes of the ECO are in ``runs/r25/hashes.txt`` (final DEF
3b156d0f6de57fb3, netlist 398bf5d34ac4fe8e).

The ECO was built a second time from committed files: the clone of run r24
that had built release 1.1 from an empty folder (its own build folder) was
moved to commit 73bd8c2 by a fast-forward, found every stage of release 1.1
up to date, and ``make eco-handoff`` built the ECO there at 8 threads, from
``e1_synth`` on. Every ECO stage, ``e1_synth`` to ``e7_gds``, gave the hashes
of ``runs/r25/hashes.txt``, and the hand-off views it built equal the
committed ``views/`` file for file.

Sign-off
--------

``signoff run signoff/mbist_eco.toml --record -j 6`` on the final database
of try 2 gave **SIGNOFF PASS** (31 passed; not applicable: levels, faults,
record; ``runs/r25/signoff.txt``) in about 46 minutes, DRC the longest check.
Among them: ``frozen`` (ports, pins, pin order, outline and clock tree of
release 1.1 unchanged), ``equiv`` against the patched RTL's synthesis,
``electrical`` (19 of 19), ``slack`` (39 of 39), ``drc`` (0 markers),
``lvs`` (13 of 13, macros as black boxes), ``bench``, ``gatesim`` (24 of 24),
``mutants`` and ``goals`` (15 of 15). ``record`` wrote the ECO's figures to
``runs/signoff.csv`` under ``mbist-eco``, beside release 1.1's, which are
unchanged. ``signoff run signoff/mbist_eco.toml --release -j 6`` then gave
**SIGNOFF PASS** on the same build (32 passed, ``record`` 18 of 18;
``runs/r25/release.txt``).

Release 1.1's configuration ran too, on the same build:
``signoff run signoff/mbist.toml --release -j 3`` gave **SIGNOFF PASS** (31
passed, ``rebuilt`` 12 of 12 against ``views/1.1/``, ``record`` 18 of 18;
``runs/r25/release_1.1.txt``).

Figures against the ECO's targets and release 1.1:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - r23 (release 1.1)
     - r24, try 6 (partial)
     - r25 (release 1.2)
   * - ``cells_moved``
     - 0
     - -
     - 0
     - 0
   * - ``cells_added`` (antenna diodes apart)
     - at most 300
     - -
     - 143, and 4 diodes
     - 153, and 4 diodes
   * - ``cells_removed``, fillers apart
     - at most 300
     - -
     - 0
     - 0
   * - ``cells_resized``
     - -
     - -
     - -
     - 0
   * - ``nets_rerouted``
     - at most 600
     - -
     - 558
     - 541
   * - Setup slack, func, slow
     - at least +0.266 ns
     - +0.296 ns
     - +0.284 ns
     - +0.296 ns
   * - Hold slack, func, slow and fast
     - at least 0
     - +0.070, +0.013 ns
     - +0.071, +0.018 ns
     - +0.070, +0.014 ns
   * - Hold slack, shift, slow and fast
     - at least 0
     - +0.171, +0.013 ns
     - +0.163, +0.018 ns
     - +0.171, +0.014 ns
   * - ``power_mw``, ``clock_power_mw``
     - at most 58 and 22 mW
     - 53.13, 16.95 mW
     - 53.14, 16.96 mW
     - 53.13, 16.95 mW
   * - ``electrical``
     - Liberty's limits
     - passes
     - fails, 17 pins over 2.507 ns
     - passes
   * - ``clock_skew_ns``, ``port_skew_ns``
     - -
     - 0.358, 0.206
     - 0.358, 0.206
     - 0.358, 0.205
   * - ``test_clk`` insertion, slow (own clock report)
     - at most 2.2 ns
     - 1.308 to 1.687 ns
     - not run
     - 1.308 to 1.687 ns
   * - ``test_clk`` spread, slow (own clock report)
     - at most 0.40 ns
     - 0.378 ns
     - not run
     - 0.379 ns
   * - Port registers from their clock's mean, slow, typ, fast (own port
       skew)
     - at most 300 ps
     - 212, 173, 143 ps
     - not run
     - 212, 173, 143 ps
   * - ``ir_drop_pct``
     - at most 3%
     - 0.098%
     - not run
     - 0.098%
   * - Placed cells, wire
     - -
     - 56,633, 3,469,515 um
     - 56,780, 3,502,888 um
     - 56,790, 3,491,360 um

The block's worst setup slack equals release 1.1's figure (+0.296 ns); the
worst path through a touched net has +2.621 ns (timing stage, on the flow's
extraction). The worst hold slack at the fast corner reads +0.014 ns against
release 1.1's +0.013 ns; the endpoints behind touched nets have at least
+0.104 ns in the timing stage, so the worst hold path is not one of them.

Own checks
----------

Every own check of release 1.2 ran on the final database, netlist and views
(``runs/r25/own_checks.txt``), check by check, as ``make eco-own-checks``
lists them; the two four-state checks ran after sign-off, since they write
the patched copy that sign-off reads. All passed, and every planted case
failed as it must, except one:

* ``make eco-xcheck-netlist``, the four-state reset check on the final
  netlist in place of the RTL's top, **fails**: scan_out is unknown in every
  sample. It ran for the first time in this run. With the sample printed in
  binary (a copy of the bench outside the project), the unknown bit is
  scan_out[4], which the stitched chain 4 drives from its last register,
  u_log.write_addr[8], a register without reset. The same check on release
  1.1's final netlist fails the same way, so this is not a result of the
  ECO. The RTL ties scan_out low (the interface: driven low until the chains
  are stitched), and the check passes on the RTL. The check stays in the list
  as a miss, so ``make eco-own-checks`` and ``make signoff`` exit with an
  error until it is resolved (README, Status).

The weak-driver check, which failed 33 gates of the change in r24, passes:
no cell of drive 1 or 2 over 0.2 pF or with a pin over 1.0 ns of slew.

Hand-off views
--------------

The abstract (``views/mbist.lef``) and pin order (``views/mbist_pins.csv``)
are equal to release 1.1's. The timing models differ in the APB address
inputs: the decode of apb_paddr[3] now depends on every bit of the word, so
the setup requirement of apb_paddr[13:2] against apb_pclk grows, by up to
1.73 ns at the slow corner (apb_paddr[4]: the largest entry of its table
from 4.24 to 5.56 ns) and up to 0.72 ns in the fast corner's early model.
Off apb_paddr, the largest change is the setup requirement of apb_psel, up
by 0.14 ns at the slow corner (it now feeds the ID read), and then
apb_pwdata[2], by up to 0.08 ns, whose logic the change does not touch;
that cause was not traced. The comparison was made entry by entry over every
arc's tables, in func slow, typ and fast early and shift slow, with a
script outside the project. The APB inputs are
constrained at half the APB period, and sign-off's ``slack`` passes with
them.

Not done
--------

* The four-state check on the final netlist fails on scan_out[4] in both
  releases (above). Either the interface is to say that scan_out carries the
  chains in every mode, or the chain is to end on a register with a reset;
  neither was done, since both releases' layouts are frozen.
* ``make signoff`` was not run as one command from an empty folder on this
  commit: release 1.1's configuration last ran whole in r24 on the same
  build, whose release 1.1 stages are unchanged, and the ECO's parts ran as
  above.
* The picture ``runs/r25/units.png`` colours cells by unit and does not mark
  the change's cells.
