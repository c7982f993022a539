r03: scan enable free, scan mode free for the electrical repair only
=====================================================================

With ``scan_mode`` held again for timing, setup still failed by 4.3 ns::

    Startpoint: scan_en (input port clocked by apb_clk)
    Endpoint: u_bus3.u_analyzer_gate.u_gate
            -4.343   slack (VIOLATED)

``scan_en`` carries a half-period input delay from both clocks, and from
``apb_clk`` its paths into the test domain meet the crossing bound of one
test_clk period, 10 ns after the edge. No path can meet that, and sign-off
holds ``scan_en`` constant in each mode, so the flow drops the setup paths from
``scan_en`` and keeps its hold paths.

Detailed placement moved 11 logic cells into the channels after the repair,
since it does not see soft blockages at all. The placement check also stopped
chain 4 after 60 flops, at a hold delay cell (``sg13g2_dlygate4sd3_1``) that
it did not take for a repeater.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Logic cells in channels
   * - r02
     - -7.362
     - -82,365.7
     - 0.031
     - 6
   * - r03
     - -4.343
     - -36,192.8
     - 0.029
     - 11

Fixes: a setup false path from ``scan_en`` in the flow's own constraint
reading, hard copies of the channel blockages while cells are legalized, and
delay cells counted as repeaters by the placement check.
