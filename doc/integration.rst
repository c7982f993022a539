Adapazari-MBIST integration notes
=================================

Adapazari-MBIST is delivered as one hard block, ``mbist``, closed flat in IHP
SG13G2 with eight SRAM macros inside it. Chip integration receives the GDS that
sign-off checked, an abstract LEF, Liberty timing models, the final netlist
with its parasitics and constraints, the pin order and the cell-list script.
``make handoff`` builds all of them from the final database into
``build/handoff/``, and the abstract, the pin order and the models are kept
under ``views/``, where sign-off holds them equal to a rebuild. The figures
below are from runs r15 and r16, the clean rebuild that the README names.

Placement
---------

The block is a strip of 3,417.12 × 854.28 um that lies between the SoC's two
SRAM clusters, long side east-west, in orientation R0. Its north edge faces
the cluster of buses 0 and 1 and its south edge the cluster of buses 2 and 3.
The APB, scan and fuse-link pins are on the west edge, and the east edge has
no pins.

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 62

   * - Edge
     - Pins
     - Layer
     - Order, west to east or north to south
   * - North
     - 300
     - Metal4
     - bus 0 (149), ``test_clk``, ``test_rst_n``, bus 1 (149)
   * - South
     - 298
     - Metal4
     - bus 2 (149), bus 3 (149)
   * - West
     - 169
     - Metal3
     - APB (85) from ``apb_pclk`` at the top, then scan (18), then the fuse
       link (66)

The pins of each bus follow the collar order of its cluster (specification,
section Pin order). ``views/mbist_pins.csv`` is the reference for each pin's
edge, place along the edge, layer and centre, and is taken from the final
database by query.

Power
-----

The supply pins are the block's TopMetal1 straps: 45 for ``VDD`` and 45 for
``VSS``, each 2.2 um wide and running the full height of the block, at a pitch
of 75.6 um, with each ``VSS`` strap 37.8 um west of a ``VDD`` strap. The SoC's
TopMetal2 grid must cross them and drop vias onto every strap. The block
draws nothing on TopMetal2, and its abstract obstructs Metal1 to Metal5 and
TopMetal1 over the whole outline.

Static IR drop inside the block, fed at the TopMetal1 straps, is 0.25% of the
supply on the worse rail (run r16, 3.0 mV) against the 3% limit per rail. The drop of
the SoC's grid down to the straps adds to it, so the SoC's share of the limit
is the rest, about 2.75%, at the block's 66 mW over the bench workload.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Edge
   * - ``test_clk``
     - ``test_clk``
     - 8.695 ns (115 MHz), 40 ns in scan shift
     - north, middle
   * - ``apb_clk``
     - ``apb_pclk``
     - 20 ns (50 MHz), 40 ns in scan shift
     - west, top

The insertion delay below runs from the clock port to the clock pins of the
registers and macros, extracted and with the 5% derates of the constraints.
The port-register column is the mean arrival at the registers behind the
block's ports, which the port budgets count from.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion, min to max (ns)
     - Port registers, mean (ns)
   * - ``test_clk``
     - slow_1p08V_125C
     - 2.376 to 3.621
     - 2.962
   * - ``test_clk``
     - typ_1p20V_25C
     - 1.508 to 2.366
     - 1.887
   * - ``test_clk``
     - fast_1p32V_m40C
     - 1.012 to 1.672
     - 1.291
   * - ``apb_clk``
     - slow_1p08V_125C
     - 1.097 to 1.976
     - 1.461
   * - ``apb_clk``
     - typ_1p20V_25C
     - 0.696 to 1.306
     - 0.936
   * - ``apb_clk``
     - fast_1p32V_m40C
     - 0.477 to 0.920
     - 0.648

Between the slow and fast corners the port registers' arrival moves by
1.67 ns on ``test_clk`` and by 0.81 ns on ``apb_clk``. Every port register of
an interface lies within 300 ps of its clock's mean (worst 152 ps, bus 2
inputs at the slow corner), so each interface sees one clock latency.

The bus and fuse-link budgets assume that the collars and the fuse controller
are clocked at the same time as the block's port registers. The SoC's tree
must therefore deliver ``test_clk`` to each collar with the latency of its
path to the block's ``test_clk`` pin plus the port-register mean above, at
every corner. Any difference between the two comes out of the 4.35 ns that a
collar has for a bus transfer and the 3.9 ns that the fuse controller has,
and a collar clocked late eats into the hold side, which the constraints
time with no external margin (minimum delay 0). The two clocks are
asynchronous to each other, so ``apb_pclk`` needs no balancing against
``test_clk``.

Ports
-----

The block was closed with every input driven by an sg13g2_buf_4 and every
output loaded with 20 fF. External delays count from the mean clock arrival
at the port registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay, max
     - External delay, min
   * - ``busN_*``
     - ``test_clk``
     - 4.35 ns
     - 0
   * - ``fuse_*``
     - ``test_clk``
     - 3.9 ns
     - 0
   * - ``apb_*``
     - ``apb_clk``
     - 8.0 ns
     - 0
   * - ``scan_in[0]``, ``scan_out[0]``
     - ``apb_clk``
     - half the period
     - 0
   * - ``scan_in[7:1]``, ``scan_out[7:1]``
     - ``test_clk``
     - half the period
     - 0

``test_rst_n`` and ``apb_presetn`` are asserted asynchronously and released
through a reset synchronizer in their own domain. Each must be held low for
at least 40 ns (interface, section Minimum reset length). Both are timed by a
maximum delay of one ``test_clk`` period and have no port budget.

Scan
----

The block has 8 scan chains of sg13g2_sdfrbpq flops, stitched by placement.
Chain 0 holds the 484 ``apb_clk`` flops. Chains 1 to 6 hold 1,199 ``test_clk``
flops each and chain 7 holds 1,200, so a full load at 25 MHz takes 48 us. No
chain crosses a clock domain, because the approved list has no lockup latch.
``scan_en`` selects the scan inputs and opens every clock gate. ``scan_mode``
bypasses the reset synchronizers, holds ``busN_me``, ``busN_we``, ``busN_re``
and ``fuse_valid`` low, and keeps the eight macros idle. Both are 0 in
functional use, and the test domain must be reset after a scan sequence. The
scan ports are constrained in both modes with half the period as external
delay, and ``make scan-shift`` shifts a pattern through every chain of the
final netlist.

Cell list
---------

The block uses only the approved cells. ``scripts/cell_list.py`` reads the
installed kit under ``$PDK_ROOT`` and writes reduced Liberty views for each
corner, a reduced LEF and ``approved_cells.txt`` into ``build/kit/`` (``make
kit``). It removes the tri-state buffers and inverters, the latches other than
the clock gates, and the four-input cells, and it marks sg13g2_buf_16 and
sg13g2_inv_16 for clock nets only. ``scripts/check_cells.py NETLIST LIST``
fails on any instance outside the list and on any 16x cell on a net that is
not a clock net. On the final netlist of r15 it passed with 57,866 instances
and 752 16x cells, all on clock nets. A copy of the script and of its list is
part of ``build/handoff/``.

Timing models
-------------

The models are written from the extracted parasitics of each corner, one
corner to a session, with the sign-off constraints of the mode. The cell
views are the reduced views of the installed kit. The kit's SRAM views exist
at -55 C only, so the fast corner at -40 C takes them, and its figures for
paths through a macro are estimates. The models already contain the block's
5% derates, so the parent exempts the block's instance from its own cell
derates. Each mode and corner has two files, read as ``-max`` and ``-min``,
because a Liberty arc holds one clock-to-output delay (``views/README.md``).

.. list-table::
   :header-rows: 1

   * - Mode
     - Corners
     - Files
   * - ``func``
     - slow, typ, fast
     - ``mbist_func_CORNER.lib``, ``mbist_func_CORNER_early.lib``
   * - ``shift``
     - slow, fast
     - ``mbist_shift_CORNER.lib``, ``mbist_shift_CORNER_early.lib``

``make handoff-check`` compares the models with flat timing of the final
database at the slow and fast corners. The ``test_clk`` groups (the four
buses, the fuse link and scan chains 1 to 7) agree within 16 ps and the
resets within 9 ps. The ``apb_clk`` groups (the APB ports, ``scan_in[0]`` and
``scan_out[0]``) differ by up to 53 ps, against the 30 ps that the check
allows, because ``apb_pclk`` drives 0.16 pF of wire at the slow corner, out
to a second root buffer of its tree 0.9 mm from the pin, which a model clock
pin cannot represent. At the parent the models are up to 44 ps optimistic for setup at
the APB inputs and up to 43 ps for hold at the APB outputs, so the parent
keeps that much margin on those paths, well inside the 11.4 ns budget of the
APB ports. The models' clock insertion arcs differ from the flat figures
above by up to 155 ps, and the table above is the reference for balancing.

Open items
----------

* The ``apb_clk`` groups of the timing models (above), listed in
  ``signoff/pending``. A buffer at the ``apb_pclk`` pin, ahead of the tree,
  removes the cause.
* The fast-corner SRAM figures rest on the kit's -55 C views.
