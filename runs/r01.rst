r01: first placement, scan enable under case analysis
=====================================================

The first RTL that elaborated was taken through synthesis, floorplan, pins,
scan swap, power grid, global placement, scan stitching and repair, with the
functional constraints read as written. The RTL was still changing, so the
figures only judged the flow.

Synthesis gave 62,355 cells, of which 18,544 were buffers from ABC, and 43,810
without them, with 9,474 flops. The core came out at 3,432.48 x 858.06 um for
51.7% utilization with scan flops.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - global placement
     - -0.717
     - -2.880
     - -0.668
   * - repair
     - -0.268
     - -1.054
     - 0.031

Only the fuse link failed setup. The worst path starts at ``fuse_ready``,
whose input delay is 3.9 ns, and runs through the carry chain of the 16-bit
sent counter in ``u_fuse``::

    3.900    3.900 ^ input external delay
    0.200    4.115 ^ wire8576/X (sg13g2_buf_8)
    1.492    5.607 v _072583_/Y (sg13g2_nand3_1)
    ...
    0.156    8.334 v _072650_/Y (sg13g2_xnor2_1)
             8.334 v u_fuse.sent_count[15]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
            -0.268   slack (VIOLATED)

The electrical report showed the cause of a second, larger fault. The scan
enable reached 9,474 scan inputs without a buffer::

    u_bus3.u_queue.entry[458]$_DFFE_PN0P_/SCE    2.51  276.53 -274.03 (VIOLATED)

The functional constraints hold ``scan_en`` and ``scan_mode`` at 0 by case
analysis. Neither ``buffer_ports`` nor ``repair_design`` touches a constant
net, so both nets stayed as synthesis left them, and the shift paths had no
timing at all.

Fix: the flow releases the case analysis on ``scan_en`` after reading the
constraints, so that its net is buffered and the shift paths get hold repair.
Sign-off still holds it by case analysis in each mode. The fuse path needs an
RTL change, because the counter increment has to be computed ahead of
``fuse_ready``.

Not checked: routing, clock tree, shift mode timing.
