r26: release 1.2 with every scan chain ending on a register with a reset
=========================================================================

Run r26 mends the one own check that release 1.2 failed in run r25: the
four-state reset check on the ECO's final netlist (``make
eco-xcheck-netlist``), which found ``scan_out[4]`` unknown after reset. It
then runs ``make signoff`` as one command in a clean checkout, for both
configurations and both sets of own checks. Tools: ``runs/r26/tools.txt``,
equal to r25's. The flow ran at 8 threads; sign-off at 6 to 8 jobs, at most
two runs side by side on the 15 CPUs.

Release 1.1 from an empty folder
--------------------------------

This run began on a fresh machine of the same kind (``runs/r26/host.txt``;
it differs from r23's record only in 4 kB of memory), with an empty build
cache. A clone of commit
4159660 with an empty build folder ran ``make signoff``: make built release
1.1 from the kit's views to GDS and the hand-off views. Every stage hash
equals r23's (``runs/r23/hashes.txt``), through detailed route (11_route DEF
767870fc6f608e7a) to the final database (DEF 94163867a4978894, final.odb
07af67a272e77fb5, netlist 3b739a2c7973aa61), except the file hash of the
global route's database (10_grt.odb c38af2af54612868 against
bc1f89151d4cd743); its DEF and its route guides are equal to r23's, and so
is every later stage. Release 1.1's sign-off in that command gave **SIGNOFF
PASS** (31 passed; not applicable: frozen, levels, faults). The command was
then stopped in release 1.1's own checks, since the ECO was to change, and
the release commit's ``make signoff`` below ran them again.

The cause
---------

The four-state check (``scripts/xcheck.sh``) holds every control output,
``scan_out`` among them, to a known value from the first clock edge after
reset. The RTL ties ``scan_out`` low, so the check passes on the RTL. The
stitch of release 1.1 (``flow/scan_stitch.tcl``) ends each chain on any
register that is not a synchronizer's first stage, and chain 4 ends on
``u_log.write_addr[8]``, a register without reset (its RESET_B on a tie
cell), whose value is unknown until the log is first written. So
``scan_out[4]`` is unknown after reset in a four-state simulation of the
stitched netlist; in silicon it carries whatever that register powers up
with. Release 1.1's final netlist fails the check in the same way (run r25,
and again in this run with the bench outside the project).

The fix
-------

The ECO's netlist stage (``flow/eco_rev2_netlist.tcl``, section "the scan
chain ends") now makes every chain end on a register with a reset. For each
``scan_out`` it walks back from the port's buffer to the chain's last
register; where that register has no reset, it changes places with the
register before it in the chain, which must have a reset and take its D
input from logic (so that it is no synchronizer stage). Chain 4 now ends on
``u_log.read_ptr[3]`` (reset to 0), with ``u_log.write_addr[8]`` one place
before it (``runs/r26/netlist_change.txt``). Three nets change pins, no
cell is added, and the chain keeps its 1,199 registers. The stage found the
other seven chains already ending on registers with a reset.

The same 153 cells of the register map change were spliced as in r25.

A first build stopped in the timing stage: the touched nets now reach an
output port, ``scan_out[4]``, whose name the stage looked up as a cell pin
(STA-2200). The stage now takes an output port as an endpoint too, and a
hold miss there, where no delay cell can go, fails the stage.

The build
---------

The ECO ran on a copy of the build folder above, in a checkout of the
working tree bound to the clone's path, so that release 1.1's stages were
up to date (a stage's key holds its command, which names the checkout's
path). ``make eco-handoff`` built ``e1_synth`` to ``e7_gds`` and the views:

* ``e2_netlist``: 153 cells, 153 nets, 14 next-state pins spliced, five
  decode loads moved, chain 4's end changed.
* ``e3_place``: the 153 cells in free sites, 207 fillers removed, no cell of
  the start moved.
* ``e4_route``: 387 touched nets (r25: 384), 234 wires removed and routed
  again; the repair added and resized no cell; detailed routing ended at 0
  violations; the antenna check found five violations, one diode went
  beside each of six pins, and after their nets were routed again the check
  found none; 213 fillers of the start gave their sites in all
  (``runs/r26/route.txt``).
* ``e5_timing``, round 1 on extraction: 713 endpoints behind the touched
  nets, worst setup +2.623 ns (window_rdata[9]), worst hold +0.104 ns, no
  hold miss, no pin of a touched net over a slew, capacitance or fanout
  limit; the database is final (``runs/r26/timing.txt``).

Stage hashes: ``runs/r26/hashes.txt`` (final DEF 514119cfbafb761a, netlist
cacec23b85a8ffed). Pictures: ``runs/r26/layout.png`` and ``units.png``.

Own checks
----------

``make eco-own-checks`` on that database (``runs/r26/own_checks.txt``):
every check passed and every planted case failed as it must, among them

* ``eco-xcheck-netlist``, the four-state check on the final netlist:
  **passes** (2,130 samples over 2,125 clock edges, ID 4D42_0002), where r25
  failed on scan_out[4]; release 1.1's final netlist still fails it
  (run in this run with release 1.1's bench, outside the project);
* ``eco-scan-shift``: 8 chains return their pattern; chain 4 has 1,199
  registers and ends on u_log.read_ptr[3];
* ``eco-port-skew``: port registers within 212, 173 and 143 ps of their
  clock's mean at slow, typ and fast, scan chain ends included;
* ``eco-clock-report``: test_clk 1.308 to 1.687 ns at the slow corner,
  spread 0.379 ns.

Hand-off views
--------------

``make eco-views`` wrote release 1.2's views into ``views/``. The abstract
and pin order are equal to r25's and to release 1.1's. Against r25's
timing models, compared entry by entry with a script outside the project:
``scan_out[4]``'s clock-to-output arc grows by up to 25 ps at the slow
corner (its register is now u_log.read_ptr[3]), and the APB address inputs' constraints move by up to
59 ps (the hold constraint of apb_paddr[3]; setup by up to 21 ps), since
their touched nets were routed again; every other entry moves by less.

Sign-off
--------

``signoff run signoff/mbist_eco.toml --record -j 7`` on that database gave
**SIGNOFF PASS** (31 passed; not applicable: levels, faults, record;
``runs/r26/signoff.txt``) in 62 minutes, DRC the longest check, beside
another sign-off run. ``frozen`` found ports, pins, pin order, outline and
clock tree of release 1.1 unchanged; ``equiv`` compared the layout with the
patched RTL's synthesis with scan_en at 0 (scan_out is not compared, as in
every run: the chains are inserted at layout); ``drc`` 0 markers, ``lvs``
13 of 13, ``slack`` 39 of 39, ``electrical`` 19 of 19, ``gatesim`` 24 of 24,
``goals`` 15 of 15. ``record`` renewed release 1.2's rows of
``runs/signoff.csv``; against r25 only cell area (+11 um2), wire length
(+38 um), power (-0.0003 mW) and hold slack (-0.000002 ns) moved.
``signoff run signoff/mbist_eco.toml --release -j 7`` then gave **SIGNOFF
PASS** on the same build (32 passed, ``record`` 18 of 18 against those rows;
``runs/r26/release.txt``) in 19 minutes. On the same copy of the build,
``signoff run signoff/mbist.toml --release -j 6`` gave **SIGNOFF PASS** for
release 1.1 (31 passed, ``rebuilt`` 12 of 12 against ``views/1.1/``,
``record`` 18 of 18; ``runs/r26/release_1.1.txt``); release 1.1's rows of
``runs/signoff.csv`` are unchanged.

Figures against the ECO's targets and release 1.1, sign-off's unless an own
check is named:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - r23 (release 1.1)
     - r25
     - r26 (release 1.2)
   * - ``cells_moved``
     - 0
     - -
     - 0
     - 0
   * - ``cells_added`` (antenna diodes apart)
     - at most 300
     - -
     - 153, and 4 diodes
     - 153, and 6 diodes
   * - ``cells_removed``, fillers apart
     - at most 300
     - -
     - 0
     - 0
   * - ``nets_rerouted``
     - at most 600
     - -
     - 541
     - 542
   * - Setup slack, func, slow
     - at least +0.266 ns
     - +0.296 ns
     - +0.296 ns
     - +0.296 ns
   * - Hold slack, func, slow and fast
     - at least 0
     - +0.070, +0.013 ns
     - +0.070, +0.014 ns
     - +0.070, +0.014 ns
   * - Hold slack, shift, slow and fast
     - at least 0
     - +0.171, +0.013 ns
     - +0.171, +0.014 ns
     - +0.171, +0.014 ns
   * - ``power_mw``, ``clock_power_mw``
     - at most 58 and 22 mW
     - 53.13, 16.95 mW
     - 53.13, 16.95 mW
     - 53.13, 16.95 mW
   * - ``clock_skew_ns``, ``port_skew_ns``
     - -
     - 0.358, 0.206
     - 0.358, 0.205
     - 0.358, 0.205
   * - ``test_clk`` insertion and spread, slow (own clock report)
     - at most 2.2 and 0.40 ns
     - 1.308 to 1.687 ns, 0.378 ns
     - 1.308 to 1.687 ns, 0.379 ns
     - 1.308 to 1.687 ns, 0.379 ns
   * - Port registers from their clock's mean, slow, typ, fast (own port
       skew)
     - at most 300 ps
     - 212, 173, 143 ps
     - 212, 173, 143 ps
     - 212, 173, 143 ps
   * - ``ir_drop_pct``
     - at most 3%
     - 0.098%
     - 0.098%
     - 0.098%
   * - Placed cells, wire
     - -
     - 56,633, 3,469,515 um
     - 56,790, 3,491,360 um
     - 56,792, 3,491,398 um
   * - Four-state reset check on the final netlist (own check)
     - passes
     - fails on scan_out[4]
     - fails on scan_out[4]
     - passes

``make signoff`` of the release commit
--------------------------------------

The clone that built release 1.1 from an empty folder (above) was moved to
commit fa8ac8d, which holds the ECO of this run, by a fast-forward; its
checkout was clean, and every stage of release 1.1 was up to date, since
fa8ac8d changes none of their inputs. ``make signoff
SIGNOFF_ARGS=--record`` then ran there as one command
(``runs/r26/make_signoff.txt``):

* release 1.1's configuration: **SIGNOFF PASS** (30 passed; not
  applicable: frozen, levels, faults, record), and ``record`` left release
  1.1's rows of ``runs/signoff.csv`` unchanged;
* ``make own-checks`` on release 1.1's database: every check passed, and
  each planted case failed as it must;
* the ECO, built from ``e1_synth`` on in that checkout: every ECO stage, to
  ``e7_gds``, gave the hashes of ``runs/r26/hashes.txt``;
* release 1.2's configuration: **SIGNOFF PASS** (31 passed; not applicable:
  levels, faults, record), ``rebuilt`` 12 of 12 against the committed
  ``views/``, and ``record`` wrote release 1.2's rows equal to the ones
  committed from the sign-off above;
* ``make eco-own-checks``: every check passed, the four-state check on the
  final netlist among them (2,130 samples, ID 4D42_0002), and each planted
  case failed as it must;
* the command exited with 0.

Release 1.2's figures are therefore those of this run's tables, from a
clean checkout of fa8ac8d whose build folder began empty on this machine;
the later commits change only documents and run records.

Not done
--------

* Release 1.1's final netlist still fails the four-state check on
  scan_out[4]; its layout is frozen, and the check is not one of its own
  checks. The integration notes say so.
* The chain-end rule swaps only the last two registers of a chain; a chain
  whose last two registers both lack a reset stops the netlist stage. None
  does here.
* The pictures colour cells by unit and do not mark the change's cells.
