r06: placement of the current RTL
=================================

The RTL changed after r05 and the flow rebuilt every stage from synthesis, as
the content of its inputs required. The settings are those of r05.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - cells from synthesis
     - 62,505, of which 18,627 buffers from ABC
   * - cells without ABC buffers
     - 43,875, of which 9,478 flops
   * - core and die (um)
     - 3,432.48 x 858.06 and 3,452.64 x 880.74
   * - utilization at the floorplan, with scan
     - 51.7% (placement check: 51.75%)
   * - placed cells after repair
     - 56,471 (14,249 buffers and inverters, 2,607 ties, 299 hold delay cells)
   * - utilization after repair
     - 55% (1,621,817 um2 with macros)
   * - global placement overflow
     - 0.0986
   * - scan chains
     - chain 0: 484 apb_clk flops, chains 1 to 7: 1,284 or 1,285 test_clk flops

.. list-table:: Slack at each stage, with ideal clocks
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ns)
     - Setup TNS, slow (ns)
     - Hold WNS, slow (ns)
     - Hold WNS, fast (ns)
   * - global placement
     - 0.027
     - 0.000
     - -0.665
     - -0.269
   * - scan stitching
     - -0.010
     - -0.010
     - -0.633
     - -0.256
   * - repair
     - 0.156
     - 0.000
     - 0.049
     - 0.031

The stages before placement read -220 to -284 ns, from nets that have no
buffer yet after the ABC buffers are removed.

The worst setup path runs from ``fuse_ready`` (3.9 ns input delay) through the
carry chain of the sent counter, and meets by 0.156 ns::

    3.900    3.900 ^ input external delay
    0.209    4.125 ^ wire10320/X (sg13g2_buf_8)
    0.414    4.539 ^ _076648_/B (sg13g2_nand3_1)
    ...
    0.167    7.930 ^ u_fuse.sent_count[14]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
             0.156   slack (MET)

The placer puts ``u_fuse`` beside the results table (mean x 1,557 um), 1.5 mm
from its pins at the west edge, so the 0.41 ns of wire comes before the carry
chain. The next paths start at the merged ``u_bus3.run_start_q`` (0.205 ns).
Hold is met by the 0.03 ns margin. Before repair its worst endpoints were the
sram inputs at the slow corner, where their hold requirement is largest.

The placement check passed. The layout picture is ``r06/placement.png``.

Not checked: routing and DRC, clock tree, shift mode timing (only ``scan_en``
is free in the functional timing), IR drop. The SRAM figures rest on the kit's
Liberty views.
