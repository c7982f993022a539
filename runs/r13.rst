r13: the scan-gated RTL routed to GDS, and the first whole sign-off run
======================================================================

Commits 4162f0c (flow and RTL) and a8ecb39 (second ECO round, sign-off
configuration). The RTL holds the macros idle in ``scan_mode`` (the change
after freeze that run r12 called for), the stages estimate wires with the
figures fitted to run r12's extraction (``flow/wire_rc.tcl``), and the flow
holds nets to 0.8 ns of slew.

Netlist: 58,003 synthesized cells, 41,147 without ABC buffers, 8,878 flops,
52.0% of the fixed core (3,396.96 x 831.60 um). The first placement of this
RTL, before the slew bound, left two row-table address pins at 0.72 and
0.77 ns (limit 0.60); with the bound, placement repair left none.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS, slow (ns)
     - Hold WNS slow / fast (ns)
   * - placement repair, ideal clocks
     - +1.049 / 0
     - +0.076 / -0.011
   * - clock tree, before repair
     - -0.470 / -0.74
     - -0.372 / -0.184
   * - clock tree, after repair
     - +0.259 / 0
     - +0.132 / +0.048
   * - global route, before repair
     - -1.102 / -22.79
     - -0.205 / -0.178
   * - global route, after repair
     - +0.039 / 0
     - +0.188 / +0.050
   * - detailed route, extracted
     - +0.335 / 0
     - +0.122 / +0.003
   * - first ECO round, final views, extracted
     - +0.243 / 0
     - +0.159 / +0.046

With the fitted wire figures the extraction came out 0.3 ns better than the
global-route estimate, where r12 came out 1.7 ns worse. The test clock's
latency spread over all registers fell from 1.35 ns (r12) to 0.62 ns at the
clock tree (2.63 to 3.25 ns, slow). Global route: 0 overflow (Metal2 49.7%,
Metal3 50.0%). Detailed route: 0 router violations, 0 antenna nets, 0 unrouted
nets, in 1,034 s on 8 threads with both extractions; 3,541,220 um of wire and
410,918 vias. The first ECO round inserted 77 hold buffers (margin 0.05 ns)
and rerouted 502 nets, clean. Final netlist: 58,017 cells (no fill), 1,956
hold delay cells, 754 16x buffers all on clock nets (``check_cells.py``), 87
antenna diodes.

Own checks on the final database and netlist:

* ``make scan-shift``: ``SCAN PASS: 8 chains return their pattern over 1700
  cycles``; chain 0 holds the 484 ``apb_clk`` flops, chains 1 to 7 hold 1,199
  or 1,200 ``test_clk`` flops, 8,878 scan flops in all.
* ``make port-skew`` with the extracted parasitics: every port register within
  300 ps of its clock's mean at slow, typical and fast; worst +249 ps
  (``u_apb.access_state[4]``, slow), and +127 ps for the test clock
  (``u_bus2`` port registers, slow).
* ``make check-floorplan`` on the placed database: pass, 51.94%, die 3,417.12 x
  854.28 um (4.000), 8 chains.

The whole sign-off run
----------------------

``signoff run signoff/mbist.toml -j 8 --record`` on the GDS of the first ECO
round (excerpt; the full list is in ``runs/r13/signoff.txt``)::

    FAIL  structure    5 of 6 items passed, 31 s
            fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1]
    FAIL  crossings    7 of 8 items passed, 105 s
            fail qualified/u_test_ctrl.done_aborted: u_test_ctrl.window_error: matches no crossing that an earlier entry has not taken
    FAIL  electrical   17 of 19 items passed, 127 s
            fail slew/func/slow_1p08V_125C: 2 pins over; worst u_log.u_log_lo.u_sram/A_ADDR[4] 0.7614 ns (at most 0.5952), u_allocator.u_results.u_sram/A_DIN[23] 0.6168 ns (at most 0.5952)
    PASS  slack        39 of 39 items passed, 130 s
    FAIL  clocks       14 of 16 items passed, 293 s
            fail slew/func/typ_1p20V_25C: 183.8 ps (at most 150), _97373_/CLK; 2 of 8878 pins over
    PASS  gatesim      20 of 20 items passed, 675 s
    PASS  lvs          13 of 13 items passed, 906 s

Every timing item passed, in both modes at all three corners. The first two
misses were faults of the sign-off configuration: APB address bits 1:0 are
ignored by the interface and now stand under ``[[allow]]``, and the crossing
entry named ``u_test_ctrl.window_error``, which the RTL does not have. The
other two are pin slews that the first ECO round's repair does not take: it
judges a driver's own net on estimates, while these pins are slow because of a
long wire after a strong driver (0.34 pF over 700 um) or a weak driver far
away, and ``_97373_/CLK`` hangs on a mid-tree clock net beside the next
level's buffers.

A trial that put buffers beside these pins inside the first ECO round, ahead
of its repair, lost the extracted parasitics of every edited net, among them a
clock net of bus 2, and the repair then inserted 286 hold buffers and left
setup at -0.298 ns. The buffers therefore went into a second round of their
own (``flow/eco_pins.tcl``, stage 13b_pins), which edits only those pins and
repairs nothing. On a copy of this run's database it buffered 23 macro pins
over 0.5 ns and 2 clock pins over 0.17 ns (slow), rerouted 179 nets clean, and
extracted at setup +0.234 ns, hold +0.143 ns slow and +0.028 ns fast, with no
slew or capacitance violation. Run r14 takes it through the flow.

.. image:: r13/layout.png
