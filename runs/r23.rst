r23: release 1.1
================

Commit c84603f was cloned afresh into an empty build folder and built with
``make gds && make views`` at 8 threads, on the tools of r17
(``runs/r23/tools.txt``). While the build was in the stage ``9b_balance``,
the clone was moved by a fast-forward to c922b1e, whose only change is the
threshold of the second ECO round (``flow/eco_pins.tcl``), a file that no
stage before ``13b_pins`` reads; the stages from ``13b_pins`` on ran on
c922b1e. Every stage gave the same database as r22 (``runs/r23/hashes.txt``;
the final database hashes to 07af67a272e77fb5 as a file in both runs, final
DEF 94163867a4978894), and every stage to ``13_eco`` the same DEF as r21.
The views that ``make views`` wrote were equal, file by file, to those of
commit 8e5592c, which r22's build had made. The clone was moved to 8e5592c
by a fast-forward, with no change in its checkout, and ``make signoff
SIGNOFF_ARGS=--record`` found every stage and view up to date and ran
sign-off and the own checks. ``signoff run signoff/mbist.toml --release``
then ran on the same build.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` gave **SIGNOFF PASS** (30 passed; not
applicable: frozen, levels, faults, record; ``runs/r23/signoff.txt``) in 53
minutes at 8 jobs, DRC the longest check. ``record`` wrote the run's
figures to ``runs/signoff.csv``, which this commit keeps, and did not compare
them. Of the 93 figures of its ``report.json`` only ``rtl_simulation_s``
differs from r22's (16.7 against 17.4 s). ``electrical`` noted that antenna
diodes count as capacitance and not as fanout: the flow's final reports list
one clock net with a fanout of 9 against the Liberty limit of 8,
``clock_branch28743/X``, whose ninth pin is the antenna diode ``ANTENNA_52``
that the detailed route of ``11_route`` put there.

``signoff run signoff/mbist.toml --release -j 12`` on the same build then
gave **SIGNOFF PASS** (31 passed; not applicable: frozen, levels, faults;
``runs/r23/release.txt``) in 13 minutes. Its ``record`` check found the
run's main figures within 2% of ``runs/signoff.csv`` (18 of 18 items), and
``goals`` passed the power goals of ``signoff/mbist.toml``. As a release of
over 10,000 cells it left out the kit's extra DRC rules (its note); the
DRC of the record run has no such note.

Sign-off figures::

    setup slack      +0.296 ns (func, slow)      hold slack +0.013 ns (func, fast)
    shift            setup +3.899 ns (slow)      hold +0.013 ns (fast)
    power_mw         53.13 mW                    clock_power_mw 16.95 mW
    clock_skew_ns    0.358                       port_skew_ns   0.206
    clock_slew_ps    99.6                        clock_latency_ns 1.328
    ir_drop_pct      0.098% (1.18 mV)            drc_violations 0, router_violations 0
    cell_area_um2    995,031                     placed_cells 56,633, utilisation 57.4%
    wire_length_um   3,469,515                   coverage 99.1% of lines, 98.7% of branches

Own checks
----------

``make signoff`` ran every own check after sign-off, and all passed
(``runs/r23/own_checks.txt``, ``runs/r23/clock_report.txt``,
``runs/r23/port_skew.txt``, ``runs/r23/readback_timing.txt``): scan shift
(8 chains return their pattern), port skew and its planted late leaf, the
clock report, weak drivers, the cell list (56,641 instances, 91 16x cells,
all on clock nets), the floorplan, the four-state check, and the read-back
of the hand-off views with its planted late arc::

    slow  test_clk all  8402 pins  earliest 1.308  latest 1.687  mean 1.420  spread 0.378 ns
    typ   test_clk all  8402 pins  earliest 0.828  latest 1.139  mean 0.924  spread 0.311 ns
    fast  test_clk all  8402 pins  earliest 0.534  latest 0.805  mean 0.628  spread 0.271 ns
    slow  apb_clk  all   486 pins  earliest 0.863  latest 1.054  mean 0.954  spread 0.191 ns
    typ   apb_clk  all   486 pins  earliest 0.559  latest 0.717  mean 0.633  spread 0.158 ns
    fast  apb_clk  all   486 pins  earliest 0.384  latest 0.518  mean 0.446  spread 0.134 ns
    port registers within 212 ps of their clock's mean at slow, 173 ps typical, 143 ps fast (bus 2)
    read-back: every group within 14.6 ps, clock insertion arcs within 7.9 ps (bound 30 ps)

The clock report, the port-skew report and the read-back's table are equal,
byte for byte, to r22's.

Release 1.1 against release 1.0
-------------------------------

Slow corner unless named; r16 is release 1.0.

.. list-table::
   :header-rows: 1

   * - Figure
     - r16
     - Target
     - r23
   * - ``test_clk`` insertion, port to the latest register or macro clock pin
     - 3.621 ns
     - at most 2.2 ns
     - 1.687 ns
   * - ``test_clk`` spread, latest less earliest
     - 1.245 ns
     - at most 0.40 ns
     - 0.378 ns
   * - Port registers from their clock's mean, scan chain ends included
     - 457 ps (scan ends 523 ps)
     - at most 300 ps, slow and fast
     - 212 ps slow, 173 ps typical, 143 ps fast
   * - ``clock_power_mw``, bench workload
     - 29.7 mW
     - at most 22 mW (goal)
     - 16.95 mW
   * - ``power_mw``, bench workload
     - 66.0 mW
     - at most 58 mW (goal)
     - 53.13 mW
   * - Setup slack, func
     - +0.266 ns
     - at least +0.266 ns
     - +0.296 ns
   * - Hold slack, func, fast
     - +0.017 ns
     - at least 0
     - +0.013 ns
   * - Timing models against flat timing, groups and clock insertion arcs
     - 53 ps, 155 ps
     - at most 30 ps
     - 14.6 ps, 7.9 ps
   * - Hold cells
     - 1,762
     - counted and explained
     - 589 hold buffers, 389 delay cells at macro inputs
   * - sign-off ``clock_skew_ns``
     - 0.951
     - none
     - 0.358
   * - sg13g2_buf_16 in the tree
     - 752
     - only where the load needs it
     - 91
   * - Placed cells, after both ECO rounds
     - 57,857
     - none
     - 56,633

Hold cells
----------

The hold census (``make hold-census`` on this build, equal to r22's file)
counts 589 hold buffers: 482 from the tree stage, 42 at global route and 65
in the first ECO round (the same stage counts as r21). 327 of them end at a
scan input, 308 at scan inputs alone, because the chains are stitched by
placement across leaves whose fast-corner arrivals differ (design review,
C8); 220 sit on logic paths between registers, 42 on data paths, and 201
start at an input port, where the external minimum delay is 0 and the port
registers are clocked up to 0.14 ns after the mean at the fast corner. No
hold chain lies on a path of less than 2.13 ns of setup slack, so none is on
a setup-critical path such as the results table's ``A_DIN``. The tree stage
also puts 389 delay cells at macro inputs, on the branch of the endpoint
that needs them. That is 978 sg13g2_dlygate4sd3_1 in all, against 1,762
hold cells in r16.

Worst paths and routing
-----------------------

The worst setup path at the slow corner (``runs/r23/worst_setup.txt``) runs
from ``u_bus2.u_generator.issue_operation[0]`` to ``_97370_`` through
``fanout31040``, an sg13g2_buf_1 on eight loads of 0.142 pF at 0.73 ns of
slew that the first ECO round's fanout repair put there: +0.296 ns. The
worst hold path at the fast corner (``runs/r23/worst_hold.txt``) is
``bus2_rdata[36]`` to its port register through the input buffer,
+0.013 ns; the bus 2 port registers are the latest group, 0.05 to 0.21 ns
after the mean. Global route (``runs/r23/congestion.txt``) had no overflow,
with Metal2 at 50.2%, Metal3 at 51.1%, Metal4 at 12.5% and Metal5 at 23.2%.

Known weaknesses
----------------

* Until commit d3a8cf1, after this run, the weak-driver check bounded the
  load of a drive-1 or drive-2 cell (0.2 pF) and not its slew; it passed
  r21's sg13g2_buf_1 at 2.53 ns, which failed sign-off. The own checks of
  this run used that check. See Later checks for the slew bound on this
  build.
* The first ECO round's fanout repair puts sg13g2_buf_1 cells on eight
  loads, one of them on the worst setup path (above).
* The flow's final reports list the antenna diode on ``clock_branch28743``
  as a ninth load against the Liberty fanout limit of 8.
* The trunk nets route on Metal2 to Metal5 like every clock net, and the
  scan chains are not stitched again (design review, C5 and C8).

Later checks
------------

At commit 8fa1a22 the weak-driver check also fails a cell of drive 1 or 2
when a pin of its net is over 1.0 ns of slew at the slow corner, the bound
that the second ECO round uses for weak buffers and inverters, here for
every cell of drive 1 or 2. ``make weak-drivers weak-drivers-bad`` ran on
this run's build, with every stage up to date (final.odb 07af67a272e77fb5),
and both passed (``runs/r23/weak_drivers_later.txt``):

* on the final database, no cell of drive 1 or 2 is over 0.2 pF, and no pin
  of any net is over 1.0 ns. A one-off query had found the worst drive-1
  or drive-2 output at 0.945 ns, ``fanout31038``, an sg13g2_buf_1 of the
  first ECO round's fanout repair, and the worst pin at 0.948 ns, its load
  ``place18572/A``;
* the planted case makes ``weak_split_12``, the sg13g2_buf_4 with the
  largest data load under 0.2 pF (0.1995 pF), an sg13g2_buf_1. The check
  fails it at 1.265 ns, and the load bound passes it. With the check of
  8e5592c, the same planted case passes and the target fails.

These checks are not part of the release's sign-off record, which ran at
8e5592c.

