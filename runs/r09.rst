r09: fuse link counter off the input path
=========================================

r08 missed setup by 0.170 ns on the path from ``fuse_ready`` through the
16-bit sent counter of the fuse link. The counter now increments from a
registered copy of the transfer, one cycle late, and the read pointer of the
results table keeps its own short increment on the handshake. The counter is a
statistic for the register window, so no port sees the change. The bench passed
on this RTL before the flow ran.

.. list-table::
   :header-rows: 1

   * - Item
     - r08
     - r09
   * - cells from synthesis / without ABC buffers
     - 57,855 / 41,071
     - 58,101 / 41,223
   * - placed cells after repair
     - 52,629
     - 52,831
   * - setup WNS / TNS, slow, ideal clocks (ns)
     - -0.170 / -0.264
     - 0.483 / 0.000
   * - hold WNS slow / fast (ns)
     - 0.040 / 0.031
     - 0.041 / 0.030
   * - slew violations
     - 1
     - 8

The worst setup path is now a bus's own broadcast register::

    Startpoint: u_bus3.run_abort_q$_DFF_PN0_
                                     0.483   slack (MET)

The input path that failed in r08 now meets with room::

    Startpoint: fuse_ready (input port clocked by test_clk)
    Endpoint: u_fuse.results_sent[8]$_DFFE_PN0P_
                                     0.506   slack (MET)

Eight address and enable pins of the row tables of buses 1 and 3 exceed the
macros' 0.60 ns slew limit after repair (worst 0.76 ns at
``u_bus1.u_analyzer.u_row_table.u_sram/A_ADDR[6]``). The second electrical
repair after legalization does not clear them. They are listed as open and
are expected to need a driver placed at the macro's pin edge. The placement
check passed. The figures come from ideal clocks, so the clock tree will move
them.
