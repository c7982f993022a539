r04 and r05: repaired placement, and a second electrical pass
==============================================================

With the setup paths from ``scan_en`` dropped and the channels held by hard
copies of their blockages while cells are legalized, the placement met setup
and hold before the clock tree, and the placement check passed. One slew
violation was left at a log macro::

    u_log.u_log_hi.u_sram/A_ADDR[8]         0.60    0.80   -0.20 (VIOLATED)

    Driver pins
     place23317/X output (sg13g2_buf_1) (712, 202)
    Load pins
     u_log.u_log_hi.u_sram/A_ADDR[8] input (RM_IHPSG13_2P_512x32_c2_bm_bist) 0.01 (712, 662)

The two log macros share their write address, and their pins face away from
each other, so the net runs 460 um across the pair. ``repair_design`` puts its
buffer on the straight line, which lies over the macros, and legalization then
moves that buffer up to 237 um away, back to the south edge. A second
``repair_design`` after legalization, with a second legalization, removed the
violation (r05) and moved nothing else of note.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Electrical violations
     - Area (um2)
   * - r04
     - 0.224
     - 0.000
     - 0.033
     - 1
     - 1,621,799
   * - r05
     - 0.224
     - 0.000
     - 0.033
     - 0
     - 1,621,837

The worst setup paths start at ``u_bus3.run_abort_q`` and end in the fail queue
of bus 1 (0.224 ns). Synthesis merged the four buses' boundary registers of the
shared run controls into one flop, so a single register in bus 3 now drives
all four buses across the strip, against the plan of one register stage at
each bus boundary. Bus 3 holds 1,824 flops against 1,789 in buses 0 and 1.
The RTL has to keep those registers apart (a ``keep`` attribute on each).

Not checked: routing, clock tree, shift mode timing. The log address net is
judged on placement estimates only, and its real route runs round the pair.
