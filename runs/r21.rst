r21: release 1.1, levels cut by span
=====================================

Commit ab9fdeb was cloned afresh and built from an empty folder with ``make
gds handoff`` at 8 threads, on the tools of r17 (``runs/r21/tools.txt``).
Its tree stage cuts levels 2 and 3 by the span of their registers as well as
by count, and names every net of the tree and of the macro hold cells apart
from its cell (specification, section Clock distribution). Synthesis to
placement repair gave the same DEF as r19 and r20 at every stage
(``runs/r21/hashes.txt``), and the tree and balance stages gave the same tree
as trial t20 at 4 threads.

The hand-off views of that build were then committed as 979dc9d, which
changes no input of the build (only the views, their README, the
specification and the run records), and the clone was moved to 979dc9d by a
fast-forward. ``make signoff SIGNOFF_ARGS=--record`` in the same clone and
folder found every stage and view up to date and ran sign-off, which failed
(below). Release 1.1 was to be commit 979dc9d with this run; it is not made.

Stage figures
-------------

Slow corner; placement estimates at ``9_cts``, global routes at ``10_grt``,
the flow's extraction after that::

    9_cts       setup +0.806  hold fast +0.050  test_clk 1.485 to 1.823 ns (0.338)
    9b_balance                                 leaves 1.442 to 1.752 ns, 310 buffers resized
    10_grt      setup +0.480  hold fast +0.051  test_clk 1.457 to 1.755 ns (0.298)
                apb_clk 0.963 to 1.194 ns (0.231); no overflow, Metal4 12.5%, Metal5 23.2%
                42 hold buffers; 92 weak drivers resized, 20 split
    11_route    setup +0.842  hold fast -0.004  0 violations, no open net (20 minutes)
    13_eco      65 hold buffers; 6 weak drivers resized, 1 split; setup +0.296;
                seven trunk nets left open by the router, routed again
    13b_pins    1 macro pin and 1 register clock pin buffered; three open nets routed again
    14_final    setup +0.296  hold fast +0.018  hold slow +0.070

The tree has 1,484 buffers and eight clock gates, and every clock net drives
at most eight pins. The tree stage took out the 347 hold cells of placement
and put 389 delay cells at macro inputs and 482 hold buffers. No stage
warned of a parasitics node that names no pin (STA-1652), against 6,006
warnings in r19.

The first ECO round cost 0.54 ns of setup on the worst path
(``u_bus2.u_generator.issue_operation[0]`` to ``_97370_``): its repair of
fanout put ``fanout31040``, an sg13g2_buf_1, on eight loads of 0.142 pF at
0.73 ns of slew. The path keeps +0.296 ns, over the +0.266 ns target, and
the launch clock there is 0.17 ns later than the capture clock.

Sign-off
--------

Sign-off failed on ``electrical`` (``runs/r21/signoff_partial.txt``)::

    fail slew/func/slow_1p08V_125C: 10 pins over; worst fanout27956/A 2.552 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_log.u_log_hi.u_sram/B_DOUT[12] 65.44 fF (at most 64)

and the same in mode shift. The ten pins are the inputs of eight buffers of
the log memories' address nets and two antenna diodes, all driven by
``fanout31041``, an sg13g2_buf_1 that the first ECO round's fanout repair
inserted, at 2.53 ns of output slew; behind them the address pin
``u_log.u_log_lo.u_sram/A_ADDR[7]`` reached 0.63 ns in the flow's report
against its 0.60 ns. The buf_1's load stays under the 0.2 pF of the
weak-driver check, which passed. The capacitance is the net of the log
memory's read data bit 12, 258 um to ``u_apb.log_data[44]``, at 65.4 fF
against the SRAM view's 64 fF. The flow's final report
(``14_final_slow_drv.rpt``) listed both. ``clocks`` passed: no register
clock pin over 150 ps at the typical corner, and the fanout of every clock
net within 8.

All checks that had ended passed apart from ``electrical``: lock, rebuilt,
design, size, structure, placement, antenna, crossings, bench, equiv, grid,
parasitics, slack, corners, coverage, routing, clocks, constrained,
exceptions, sdc, power, macros, LVS, IR drop, gatesim, mutants and rtl. The
run was stopped during DRC, once the failure was known, to rebuild from the
second ECO round (run r22); DRC, goals and the record were not run, and the
figures of ``report.json`` were not written.

Own checks
----------

Run by hand on a copy of the final database with the flow's extraction, after
the sign-off run was stopped (``runs/r21/clock_report.txt``,
``runs/r21/port_skew.txt``, ``runs/r21/own_checks.txt``)::

    slow  test_clk all  8402 pins  earliest 1.308  latest 1.686  mean 1.419  spread 0.378 ns
    typ   test_clk all  8402 pins  earliest 0.828  latest 1.136  mean 0.924  spread 0.309 ns
    fast  test_clk all  8402 pins  earliest 0.534  latest 0.803  mean 0.628  spread 0.269 ns
    slow  apb_clk  all   486 pins  earliest 0.863  latest 1.054  mean 0.954  spread 0.191 ns
    CLOCK REPORT PASS: test_clk insertion and spread within targets

The clock report passes for the first time: insertion 1.686 ns against 2.2
ns, spread 0.378 ns against 0.40 ns. Port skew passes at slow, typical and
fast, worst 213 ps (bus 2 inputs, slow), and the weak-driver check passes.
The scan shift, four-state, cell-list, floorplan and read-back checks were
not run on this build.

The hold census (``make hold-census``) counts 589 hold buffers: 482 from the
tree stage, 42 at global route and 65 in the first ECO round. 327 of them end
at a scan input (308 at scan inputs alone), 201 start at an input port, and
no hold chain lies on a path of less than 2.13 ns of setup slack. With the
389 delay cells at macro inputs that is 978 hold cells, against 1,762 in
r16.

Trial t21, not taken
--------------------

On r20's placement, registers over 150 um from their leaf buffer were given
leaves of their own fed like macro pins (59 registers): 0.430 ns of spread
at global route against t20's 0.298 ns, since the level-2 nets that feed
them run to the far registers. The second ECO round's clock pin buffer
serves those pins instead (one pin in r21).
