Adapazari-MBIST integration notes
=================================

Adapazari-MBIST is delivered as one hard block, ``mbist``, closed flat in IHP
SG13G2 with eight SRAM macros inside it. Chip integration receives the GDS that
sign-off checked, an abstract LEF, Liberty timing models, the final netlist
with its parasitics and constraints, the pin order and the cell-list script.
``make handoff`` builds all of them from the final database into
``build/handoff/``, and the abstract, the pin order and the models of release
1.1 are kept under ``views/1.1/``, where sign-off holds them equal to a
rebuild. The figures
below are from run r23, the build of release 1.1 that the README names.

Release 1.3
-----------

Release 1.3 implements revision 2 of the register map, as release 1.2
does, and its ID reads 0x4D42_0002 too. It mends release 1.2's analyzer,
which counts in BUSN_FAILS a fail that it accepts in the cycle in which
ABORT reaches it, but neither logs that fail's record nor counts it in
BUSN_DROPS. After an aborted run of release 1.2, BUSN_FAILS can therefore
exceed the records of bus N in the log plus BUSN_DROPS by one, on every
bus that was merging fails when ABORT came. In release 1.3 BUSN_FAILS
equals the records logged plus BUSN_DROPS once BUSY reads 0, after every
run (Adapazari-MBIST interface, section Log). Completed runs behave alike
in both releases. Software that reads the log of aborted runs on release
1.2 must allow for the one record per bus.

Release 1.3 is made by the same ECO on release 1.1's layout as release
1.2, with one input pin of each analyzer's offer gate moved and no cell
added (specification, section Revision 2). Sign-off's ``frozen`` check
found the ports, pins, pin order, outline and clock tree of release 1.1
unchanged, and it is signed off (run r28, README, section Status). Its
views are in ``views/``. Release 1.2's views are those of commit fa8ac8d.

What changes for integration from release 1.2 to 1.3, read from the two
releases' views (run r27):

* The abstract (``mbist.lef``) and the pin order (``mbist_pins.csv``) are
  equal, file for file.
* The timing models differ by at most 52 ps in any entry, the setup of
  ``apb_paddr[3]`` against ``apb_pclk`` at the slow corner (4.838 to
  4.889 ns), and every other entry by at most 18 ps, because the nets that
  the ECO touches were routed again.
* The read-back of release 1.3's views agrees with flat timing within
  14.6 ps on every group and within 7.9 ps on the clock insertion arcs.
* Power (53.13 mW, clock 16.95 mW), IR drop (0.098%), clock insertion and
  spread (``test_clk`` 1.308 to 1.687 ns, 0.379 ns at the slow corner) and
  port skew (own figure 212 ps, sign-off's 0.205 ns) read as release 1.2's.

Release 1.2
-----------

Release 1.2 implements revision 2 of the register map: RUN_SUMMARY at
0x0108 and ID 0x4D42_0002 (Adapazari-MBIST interface, sections Register map
and Revisions). Software tells the revisions apart by ID bits 15:0. It is an
ECO on release 1.1's layout and adds no port, pin or register; sign-off's
``frozen`` check found the ports, pins, pin order, outline and clock tree of
release 1.1 unchanged in its final database, and it was signed off (runs
r25 and r26). Release 1.1's views stay in ``views/1.1/``.

What changes for integration, from release 1.1 to 1.2, read from the two
releases' views (run r26, whose views differ from r25's by at most 59 ps in
any entry):

* The abstract (``mbist.lef``) and the pin order (``mbist_pins.csv``) are
  equal, file for file.
* The decode of apb_paddr[3] now depends on every bit of the word, so the
  timing models ask more setup of ``apb_paddr[13:2]`` against
  ``apb_pclk``: up to 1.73 ns more at the slow corner (apb_paddr[4], the
  largest change of its table, from 3.83 to 5.56 ns) and up to 0.73 ns
  more in the fast corner's early model. ``apb_psel`` asks up to 0.14 ns
  more at the slow corner; every other arc moves by less than 0.09 ns. With
  the APB inputs at half the APB period, as the block's constraints give
  them, sign-off's slack passes.
* ``scan_out[4]`` is driven from ``u_log.read_ptr[3]``, which has a reset,
  in place of ``u_log.write_addr[8]`` (section Scan); its clock-to-output
  arc grows by up to 27 ps at the slow corner and shrinks by up to 8 ps in
  the fast corner's early model.
* The read-back of release 1.2's views agrees with flat timing within
  14.6 ps on every group and within 7.9 ps on the clock insertion arcs, as
  release 1.1's did.
* Power (53.13 mW, clock 16.95 mW), IR drop (0.098%), clock insertion
  (``test_clk`` 1.308 to 1.687 ns at the slow corner) and the own port-skew
  figure (212 ps) read as release 1.1's; the ``test_clk`` spread reads
  0.379 ns against 0.378 ns, and sign-off's ``port_skew_ns`` 0.205 ns
  against 0.206 ns.

The figures below are release 1.1's; where release 1.3's differ, the README's
table of release 1.3 targets and ``runs/r28.rst`` give them.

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
section Pin order). ``views/1.1/mbist_pins.csv`` is the reference for each pin's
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

Static IR drop inside the block, fed at the TopMetal1 straps, is 0.10% of the
supply on the worse rail (1.18 mV) against the 3% limit per rail. The drop of
the SoC's grid down to the straps adds to it, so the SoC's share of the limit
is the rest, about 2.9%, at the block's 53.1 mW over the bench workload, of
which the clock takes 17.0 mW (sign-off's ``power_mw`` and
``clock_power_mw``; release 1.0 drew 66.0 and 29.7 mW).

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
registers and macros, extracted and with the 5% derates of the constraints
(``scripts/clock_report.tcl``). The port-register column is the mean arrival
at the registers behind the block's ports, scan chain ends included, which
the port budgets count from (``scripts/port_skew.tcl``).

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion, min to max (ns)
     - Spread (ns)
     - Port registers, mean (ns)
   * - ``test_clk``
     - slow_1p08V_125C
     - 1.308 to 1.687
     - 0.378
     - 1.428
   * - ``test_clk``
     - typ_1p20V_25C
     - 0.828 to 1.139
     - 0.311
     - 0.935
   * - ``test_clk``
     - fast_1p32V_m40C
     - 0.534 to 0.805
     - 0.271
     - 0.638
   * - ``apb_clk``
     - slow_1p08V_125C
     - 0.863 to 1.054
     - 0.191
     - 0.959
   * - ``apb_clk``
     - typ_1p20V_25C
     - 0.559 to 0.717
     - 0.158
     - 0.639
   * - ``apb_clk``
     - fast_1p32V_m40C
     - 0.384 to 0.518
     - 0.134
     - 0.452

Between the slow and fast corners the port registers' arrival moves by
0.79 ns on ``test_clk`` and by 0.51 ns on ``apb_clk`` (1.67 and 0.81 ns in
release 1.0). Every port register of an interface, scan chain ends included,
lies within 300 ps of its clock's mean at every corner (worst 212 ps, bus 2
inputs at the slow corner), so each interface sees one clock latency. The
bus 2 port registers are the latest group at every corner, 0.05 to 0.21 ns
after the mean.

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

In functional use ``scan_out`` carries the last flop of each chain; it is not
held low once the chains are stitched. In releases 1.2 and 1.3 every chain
ends on a register with a reset, so each ``scan_out`` is known after the
reset of its domain, and the block's four-state check passes on the final
netlist (runs r26 and r27). In release 1.1 chain 4 ends on a register without reset
(``u_log.write_addr[8]``), so in a four-state gate-level simulation
``scan_out[4]`` stays unknown after reset, and that check fails on its final
netlist. From release 1.2 on, chain 4 ends on ``u_log.read_ptr[3]``, with
``u_log.write_addr[8]`` one place before it; a test program takes the chain
order from its release's netlist. The SoC should not sample ``scan_out``
outside a scan sequence in any release.

Cell list
---------

The block uses only the approved cells. ``scripts/cell_list.py`` reads the
installed kit under ``$PDK_ROOT`` and writes reduced Liberty views for each
corner, a reduced LEF and ``approved_cells.txt`` into ``build/kit/`` (``make
kit``). It removes the tri-state buffers and inverters, the latches other than
the clock gates, and the four-input cells, and it marks sg13g2_buf_16 and
sg13g2_inv_16 for clock nets only. ``scripts/check_cells.py NETLIST LIST``
fails on any instance outside the list and on any 16x cell on a net that is
not a clock net. On the final netlist of release 1.1 it passed with 56,641
instances and 91 16x cells, all on clock nets. A copy of the script and of its list is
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
database at the slow and fast corners, for every port group and for the
models' clock insertion arcs, against a bound of 30 ps. Every group agrees
within 14.6 ps (the bus 0 inputs' setup at the slow corner) and the clock
insertion arcs within 7.9 ps of flat latency. In release 1.0 the ``apb_clk``
groups differed by up to 53 ps, because ``apb_pclk`` drove 0.9 mm of wire
before its tree; the tree now has a root buffer at the pin. The insertion
table above remains the reference for balancing, since a model's arc gives
only the earliest and latest register.

Open items
----------

* In release 1.1, ``scan_out[4]`` is unknown after reset in four-state
  gate-level simulation in functional use (section Scan); releases 1.2 and
  1.3 mend it.
* Release 1.2 loses the log record of a fail accepted in the abort cycle
  (section Release 1.3); release 1.3 mends it.
* The fast-corner SRAM figures rest on the kit's -55 C views.
