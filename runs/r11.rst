r11: the trial database routed to GDS, and a wire-capacitance mismatch
======================================================================

The trial copy of the r06 database (depth 8, before r08 and r09) was taken
through detailed route, fill, ECO, final views and GDS. Routing is clean (no
router violation, no antenna, no unrouted net), and every 16x cell is on a
clock net (``check_cells.py`` passes on ``final.v``, 58,735 instances). Timing
after extraction is far off.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS, slow (ns)
     - Hold WNS slow / fast (ns)
   * - global route, after repair
     - -0.183 / -0.61
     - -0.029 / -0.072
   * - route, extracted
     - -16.47 / -17,182 (9,663 endpoints)
     - -0.078 / -0.121
   * - final after ECO, extracted
     - -10.54 / -2,384 (1,938 endpoints)
     - -0.013 / -0.026

The cause is the wire capacitance. The stages estimate wires with the
platform's ``setRC.tcl``, which matches ``IHP_rcx_patterns.rules``, while the
extraction used the kit's magic max and min rules, which give about three
times the capacitance on the same routed database:

.. list-table::
   :header-rows: 1

   * - Extraction rules
     - Total wire capacitance
     - Slow setup WNS on the routed database
   * - magic max
     - 1,892 pF
     - -16.47 ns
   * - ``IHP_rcx_patterns.rules``
     - 610 pF
     - -0.61 ns, 61 endpoints

A fit over 261 routed nets gives 0.39, 0.41, 0.35 and 0.80 fF/um on Metal2 to
Metal5, against 0.169, 0.183, 0.166 and 0.086 in ``setRC.tcl``. Repair and the
ECO therefore could not see the loads (1,318 slew and capacitance violations
remain at the slow corner). The next run must first settle which rules
sign-off extracts with, then give the placement stages ``set_layer_rc`` values
matched to them. Not run: any sign-off check on this GDS, and the flow with
adjusted wire values.

.. image:: r11/layout.png
