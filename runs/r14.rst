r14: the second ECO round, and the whole sign-off run on its GDS
================================================================

Commit a8ecb39 for the flow and RTL (the RTL of 4162f0c), with the sign-off
configuration of that commit. The database of run r13 up to the first ECO
round was kept (its stages were up to date), and the new stage 13b_pins
(``flow/eco_pins.tcl``) ran on it, then the final views and the GDS.

Second ECO round::

    eco_pins: buf_4 at u_log.u_log_lo.u_sram/A_ADDR[4], slew 0.763 ns
    eco_pins: buf_4 at u_allocator.u_results.u_sram/A_DIN[23], slew 0.612 ns
    ...
    eco_pins: buf_8 at _97373_/CLK, slew 0.247 ns
    eco_pins: buf_8 at u_bus2.u_generator.stall_cycles[8]$_DFFE_PN0P_/CLK, slew 0.210 ns
    eco_pins: 23 macro pins and 2 clock pins buffered
    eco_pins: 205 nets touched, 179 wires removed
    13b_pins:
      router_violations 0
      antenna_nets 0
      unrouted_nets 0

The flow's own extraction of the final database gave setup +0.234 ns and hold
+0.143 ns at the slow corner and hold +0.028 ns at the fast one (``make gds``,
617 s for the round with its two extractions).

Whole sign-off run
------------------

``signoff run signoff/mbist.toml -j 8 --record``; the verdict and every line
are in ``runs/r14/signoff.txt``, the worst paths in ``runs/r14/worst_setup.txt``
and ``runs/r14/worst_hold.txt``, and global route's congestion table in
``runs/r14/congestion.txt``.

The verdict is ``SIGNOFF PASS mbist: 29 passed; not applicable: frozen,
rebuilt, levels, faults, record``. Its figures::

    setup slack, func:  slow +0.348 ns, typical and fast met
    hold slack, func:   fast +0.053 ns, slow +0.200 ns
    setup slack, shift: slow +3.343 ns; hold slack, shift: fast +0.053 ns
    port_skew_ns 0.240, clock_skew_ns 0.689, clock_slew_ps 124.9, clock_latency_ns 2.868
    utilisation_pct 59.0 (58,045 placed cells, 1,040,361 um2 of cells and 626,207 of macros)
    wire_length_um 3,542,021, vias 411,653, router_violations 0, drc_violations 0
    ir_drop_pct 0.179 (2.144 mV), power_mw 65.71 (clock 29.4), over the bench's workload

The longest check was DRC, with the kit's extra rules (about 53 minutes of a
run of 55). Against r13 the setup slack moved from +0.356 to +0.348 ns and
the hold slack from +0.055 to +0.053 ns: the 25 buffers of the second round
cost almost nothing. The flow's own extraction of the same database read
+0.234 ns setup and +0.028 ns fast hold, within 0.12 ns of sign-off's and on
the safe side.

Own checks on the same database and netlist:

* ``make scan-shift``: ``SCAN PASS: 8 chains return their pattern over 1700
  cycles`` (chain 0: 484 ``apb_clk`` flops; chains 1 to 7: 1,199 or 1,200
  ``test_clk`` flops).
* ``make port-skew`` (extracted parasitics): ``PORT SKEW PASS``; worst -249 ps
  (``u_apb.reg_desc_last_address[28]``, slow) and +244 ps
  (``u_apb.pslverr``, slow), inside the 300 ps window.
* ``check_cells.py`` on ``final.v``: 58,053 instances, all on the approved list, 754
  16x buffers, all on clock nets.

.. image:: r14/layout.png
