r16: clock leaves of late port registers moved up, and the signed-off run
=========================================================================

Commit 56a6467. The build folder of r15 (empty at its start, commit 3c44f54)
was brought to this commit, and ``make signoff SIGNOFF_ARGS=--record`` redid
the stages whose inputs had changed: the second ECO round, the final views,
the GDS and the hand-off views. A fresh clone of the same commit was also
built with ``make gds`` into another empty folder, to show that the result
does not rest on the earlier folder. Its final DEF and netlist are
byte-identical to this run's.

Second ECO round::

    eco_pins: clkbuf_leaf_9_test_clk_regs moved from clknet_6_16_0_test_clk_regs to clknet_5_8_0_test_clk_regs
      for u_log.write_ptr_gray[2]$_DFF_PN0_/CLK, 3.574 ns against a mean of 2.975
    eco_pins: clkbuf_leaf_16_test_clk_regs moved from clknet_6_18_0_test_clk_regs to clknet_5_9_0_test_clk_regs
      for u_test_ctrl.resync_count[2]$_DFFE_PN0N_/CLK, 3.608 ns against a mean of 2.975
    eco_pins: 4 clock leaves moved up one level
    eco_pins: 220 nets touched, 195 wires removed

The router left no violation and no antenna. The flow's extraction of the
final database read setup +0.266 ns and fast hold +0.017 ns, and sign-off the
same.

Sign-off
--------

``SIGNOFF PASS mbist: 30 passed; not applicable: frozen, levels, faults,
record`` (``runs/r16/signoff.txt``; worst paths in
``runs/r16/worst_setup.txt`` and ``runs/r16/worst_hold.txt``)::

    setup slack, func:  slow +0.266 ns, typical +2.324, fast +3.102
    hold slack, func:   fast +0.017 ns, typical +0.115, slow +0.149
    setup slack, shift: slow +3.909 ns; hold slack, shift: fast +0.017 ns
    port_skew_ns 0.457 (at most 0.5), clock_skew_ns 0.951, clock_slew_ps 113.3, clock_latency_ns 2.846
    utilisation_pct 58.9 (57,857 placed cells), wire_length_um 3,544,190, vias 412,488
    router_violations 0, drc_violations 0, LVS 13 of 13
    ir_drop_pct 0.251 (3.0 mV), power_mw 66.04 (clock 29.7)

``rebuilt`` held the twelve committed views equal to the rebuilt ones.

.. list-table:: against r14
   :header-rows: 1

   * - Figure
     - r14
     - r16
   * - Setup, func, slow
     - +0.348 ns (platform cell views)
     - +0.266 ns (reduced kit views)
   * - Hold, func, fast
     - +0.053 ns (platform cell views)
     - +0.017 ns (reduced kit views)
   * - port_skew
     - 0.240 ns
     - 0.457 ns
   * - IR drop
     - 0.18%
     - 0.25%
   * - Power
     - 65.7 mW
     - 66.0 mW

The slacks are not comparable across the two runs, because r14 was timed with
the platform's older cell views, which read its own database 0.127 ns better
in setup and 0.041 ns better in hold than the views that the flow closes on
(run r15).

Own checks, all from ``make signoff``: ``SCAN PASS: 8 chains return their
pattern over 1700 cycles``; ``PORT SKEW PASS``; ``check_cells: PASS, 57866
instances on the approved list, 752 16x cells all on clock nets``;
``check_floorplan: PASS`` on the final database; ``XCHECK PASS``.

``make handoff-check`` on this database (``runs/r16/readback_timing.txt``)
reads as on r15: the abstract and pin order equal the database, the
``test_clk`` groups and resets are within 16 ps of flat timing, and the
``apb_clk`` groups differ by up to 53.4 ps against the 30 ps bound (24 faults).

Open after this run: the specification's 300 ps window for port registers
holds for the bus, fuse and APB groups (worst 152 ps) but not for the scan
chains' end flops, at up to 457 ps (sign-off's bar is 0.5 ns); the handoff
read-back of the ``apb_clk`` groups (run r15). Both are rows of
``signoff/pending``.

Release run: ``signoff run signoff/mbist.toml --release -j 8`` on the same
build gave ``SIGNOFF PASS mbist: 31 passed; not applicable: frozen, levels,
faults`` (``runs/r16/release.txt``), with the record within 2% of r16's
figures. Commit 56a6467 is release 1.0.

.. image:: r16/layout.png
