r20: leaves of at most eight registers
======================================

Commit a431803 was cloned afresh and built from an empty folder at 8 threads,
on the tools of r17 (``runs/r20/tools.txt``). The tree stage is that of r19
with every leaf held to eight registers, one more level on the free branch,
and cuts that never exceed a level's capacity. Synthesis to placement repair
gave the same DEF as r19 at every stage (``runs/r20/hashes.txt``).

The session that started the run ended during the second ECO round
(``13b_pins``). The run was resumed with ``make gds``, ``make views`` and
``make signoff SIGNOFF_ARGS=--record`` in the same clone and folder, which
found every stage up to ``13_eco`` up to date by the content of its inputs
and ran the second ECO round again from its start.

Stage figures
-------------

Slow corner; placement estimates at ``9_cts``, global routes at ``10_grt``,
the flow's extraction after that::

    9_cts       setup +0.914  hold fast +0.050  test_clk 1.437 to 1.955 ns (0.518)
    9b_balance                                 leaves 1.413 to 1.832 ns
    10_grt      setup +0.422  hold fast +0.048  test_clk 1.447 to 1.881 ns (0.434)
                apb_clk 1.099 to 1.460 ns; no overflow, Metal4 12.6%, Metal5 23.5%
                60 hold buffers; 89 weak drivers resized, 20 split
    11_route    setup +0.780  hold fast -0.003  0 violations, no open net (21 minutes)
    13_eco      19 hold buffers; 6 weak drivers resized, 1 split;
                four trunk nets left open by the router, routed again
    13b_pins    5 macro pins and no clock pin buffered; two open nets routed again
    14_final    setup +0.750  hold fast +0.035  hold slow +0.079

The tree has 1,377 buffers, and every clock net drives at most eight pins.
The tree stage took out the 347 hold cells of placement and put 353 delay
cells at macro inputs and 515 hold buffers.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ended (``runs/r20/signoff.txt``)::

    SIGNOFF FAIL mbist (not signed off): 29 passed; failed: clocks;
      not applicable: frozen, levels, faults, record
    fail slew/func/typ_1p20V_25C: 189.76 ps (at most 150), u_apb.log_data[42]$_DFF_P_/CLK; 3 of 8878 pins over

The fanout check that r19 failed passes. Three register clock pins are over
the 150 ps slew limit at the typical corner. The worst sits on the leaf net
of ``clock_apb_leaf29873``, whose other seven registers lie 1,080 to 1,390
um along x, while ``u_apb.log_data[42]`` lies at x = 320 um, 840 um from the
leaf buffer. The cut by count of a level-2 group of up to 56 registers
leaves no room to put a lone register elsewhere. The second ECO round,
which buffers register clock pins over 0.17 ns at the slow corner, did not
see it: that net bears the name of a tree buffer, so the SPEF that the round
reads drops its nodes (STA-1652, ``clock_apb_leaf29873:25`` not found), and
the pin was timed without the wire. The other two pins (159 ps) sit on one
bus 3 leaf whose eight registers spread over 550 by 350 um.

DRC (3 of 3), LVS (13 of 13), IR drop, antennas, slack in every mode and
corner, the goals and the gate-level runs passed. Figures
(``runs/r20/signoff.txt``)::

    power_mw 52.82  clock_power_mw 16.63  setup_slack_ns +0.750  hold_slack_ns +0.035
    clock_skew_ns 0.391  port_skew_ns 0.150  clock_slew_ps 189.8  wire_length_um 3,480,516

Clock power rose from r19's 11.7 mW with the shorter leaves, within its
22 mW goal.

Own checks
----------

``scripts/clock_report.tcl`` (``runs/r20/clock_report.txt``)::

    slow  test_clk all  8402 pins  earliest 1.289  latest 1.731  mean 1.413  spread 0.443 ns
    fast  test_clk all  8402 pins  earliest 0.529  latest 0.827  mean 0.620  spread 0.297 ns
    slow  apb_clk  all   486 pins  earliest 0.949  latest 1.237  mean 1.031  spread 0.288 ns

The earliest pin is a macro clock pin fed by a leaf of its own (1.289 ns),
and 106 registers arrive after 1.65 ns, most of them behind four level-2
nets of the bus 2 and bus 3 datapath branches whose leaves spread over up to
500 um (latest 1.731 ns). Without those 106 the spread would be 0.36 ns.

Port skew passed at slow, typical and fast, worst 150 ps. The weak-driver
check, the cell list (56,506 instances, 105 16x cells, all on clock nets),
the floorplan check, the scan shift and the four-state check passed, and
the read-back of the views passed with no fault, with its planted case
failing as it must (``runs/r20/own_checks.txt``,
``runs/r20/readback_timing.txt``).

What followed
-------------

Both faults lie in the tree stage's cuts and names, so a431803 cannot give
the release. Trials on r20's placement at 4 threads (tree, balance, global
route), against r20's 0.434 ns at global route:

* t18, each clock gate cloned by region, one clone for each part of up to
  1,000 um of its registers' half perimeter: 0.503 ns. The clones' root nets
  run from the pin to the far ends of the block, and the gates' clock inputs
  spread from 0.49 to 0.77 ns.
* t19, the same with the parts cut again until each is within 1,000 um (up
  to eight clones a gate): 0.710 ns at the tree stage, stopped there.
* t20, no clones; levels 2 and 3 cut by the span of their registers as well
  as by count (300 and 900 um weighted half perimeter, up to the fanout),
  and the tree's nets named apart from their buffers: 1.457 to 1.755 ns,
  0.298 ns, setup +0.480 ns, no net named like a cell, every clock fanout at
  most 8. This is commit dcac816.

On t20's global-route database, leaf nets still reach registers up to 651 um
from their buffer. Run r21 builds dcac816; its second ECO round sees those
pins' wires now that the names are apart.
