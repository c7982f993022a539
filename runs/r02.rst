r02: scan controls free in the whole flow
=========================================

After r01 both ``scan_en`` and ``scan_mode`` were released from case analysis
in every stage. The RTL was the one that r03 and r04 also use (43,914 cells
without ABC buffers, 9,478 flops). The scan enable net was now buffered, and
the electrical report fell from 9,492 violations to two.

Setup timing collapsed instead::

    Startpoint: scan_mode (input port clocked by apb_clk)
    Endpoint: bus3_we (output port clocked by test_clk)
    10.000   10.000 v input external delay
    ...
            11.707   data arrival time
     8.695    8.695   max_delay
    -4.350    4.345   output external delay
            -7.362   slack (VIOLATED)

``scan_mode`` forces the bus enables low after the request port register, so
with it free a port-to-port path exists. Its input delay counts from
``apb_clk`` as well, and the crossing bound of 8.695 ns then applies. The path
is false in both modes, where sign-off holds ``scan_mode`` constant.

Global placement also left a few logic cells in the channels, because it
treats a soft blockage as a density target (6 cells after repair).

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Electrical violations
   * - r01
     - -0.268
     - -1.054
     - 0.031
     - 9,492
   * - r02
     - -7.362
     - -82,365.7
     - 0.031
     - 2

Fix: ``scan_mode`` is freed for ``repair_design`` only and held again for
timing repair.
