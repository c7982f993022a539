r15: the first clean rebuild, with extraction and cell views matched to sign-off
================================================================================

A fresh clone of commit 3c44f54 was built with ``make gds`` into an empty build
folder at 8 threads, with an empty ``HOME``. The views, the own checks and the
sign-off configuration of the commits up to 076ee8a were added before the
sign-off run, and ``make`` found every flow stage up to date for them, since
none of their inputs had changed. ``make signoff SIGNOFF_ARGS=--record`` then
ran sign-off and the own checks on that build.

Two changes were judged before the build, on r14's final database.

Extraction. The flow scaled resistance and capacitance by 1.11 and 0.89 at the
slow and fast corners. Sign-off extracts once and scales every capacitance by
1.12 and 0.88 (the ``C_UNIT`` of its SPEF), resistance unscaled.
``flow/extract.tcl`` and the wire model ``flow/wire_rc.tcl`` now do the same.
The total capacitance of each of r14's 58,136 nets then equals sign-off's
within 1e-5.

Cell views. With equal parasitics, the flow still read r14's worst path about
0.12 ns slower than sign-off, a little on every stage. Sign-off took the cell
Liberty from the platform (revision 0.1.3), while the flow, the cell-list
check and the reduced views use the installed kit's (revision 0.1.4), whose
input pins carry capacitance ranges. ``signoff/mbist.toml`` now names the
reduced views for the three corners.

.. list-table:: r14's final database, func mode
   :header-rows: 1

   * - Reading
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - flow, R and C × 1.11 / 0.89 (as in r14)
     - +0.234
     - +0.028
   * - flow, C × 1.12 / 0.88
     - +0.221
     - +0.012
   * - sign-off, platform views (r14)
     - +0.348
     - +0.053
   * - sign-off, reduced kit views (``--only timing``)
     - +0.221
     - +0.012

Flow and sign-off now agree to the picosecond, and r14's margins were smaller
than its record said.

Rebuild
-------

Stage times, in seconds: synthesis 44, placement 439, repair 76, clock tree
206, global route 264, detailed route 948, fill 72, first ECO round 622,
second ECO round 660, final views 156, GDS 20. Global route had no overflow
(``runs/r15/congestion.txt``, 29.2% of the tracks used). The routed database
read setup +0.227 ns and fast hold -0.003 ns, and the first ECO round left
+0.262 and +0.016 after 64 hold buffers.

Determinism. A second build of the same commit in another folder gave
byte-identical databases from synthesis through the clock tree, the same
DEF after global route (the database differs only in its internal order),
and an identical final DEF and netlist. The views built from both are equal.
r15 cannot reproduce r14, because the wire model that every stage from the
floorplan uses has changed.

Sign-off
--------

``SIGNOFF FAIL mbist (not signed off): 29 passed; failed: clocks`` (``runs/r15/signoff.txt``)::

    fail port_skew/func/slow_1p08V_125C/test_clk: 0.5747 ns (at most 0.5),
      u_test_ctrl.resync_count[2]$_DFFE_PN0N_/CLK at 3.421, mean 2.846; 4 of 684 port registers over
    figures: setup_slack_ns=0.26066 hold_slack_ns=0.016739 power_mw=66.019 wire_length_um=3.5437e+06

Every other check passed, DRC (45 minutes) and LVS among them. The four
registers are the end flops of scan chains 4 and 5 (``resync_count[2]`` and
``log_idle_q``, ``u_log.write_ptr_gray[2]`` and ``write_addr[8]``), which
sign-off counts as port registers of ``scan_in`` and ``scan_out``. They lie
in the test controller and log, west of the log macros, where the tree's west
branch arrives about 0.55 ns after the mean. ``scripts/port_skew.tcl`` did not
see them, because it checks the bus, fuse and APB groups only. It also failed
once on this build: the first ECO round had put ten antenna diodes on input
port nets, which it took for unknown endpoints; diodes now end a path.

Fix: the second ECO round moves the leaf buffer of every port register over
0.4 ns up one level of the tree (run r16).

Hold buffers
------------

``make hold-census`` lists every chain of hold cells (``runs/r15/hold_census.txt``).
The flow inserted 1,762: 347 before the tree, 1,208 after it, 143 at global
route and 64 in the first ECO round. Of 1,572 chains, 440 feed only scan
inputs and 80 macro inputs. Only two chains sit on paths with under 1 ns of
setup slack, both on the worst path group: ``u_allocator.bus[0]`` and
``bus[1]`` to ``spare_row``. Each carries two delay cells (1.2 ns at the slow
corner) right after the launching register, ahead of a buffer that fans out to
six loads. On r14's database the same chains were traced to the hold of the results
table's ``A_DIN`` pins,
whose clock arrives 0.35 ns after the allocator's registers at the fast corner
and whose hold time is 0.33 ns. One delay cell at the macro pin would do
without slowing the setup path, and the ``bus[0]`` chain now holds 0.43 ns of
hold slack that it does not need. Moving them is margin work left open.

Handoff read-back
-----------------

``make handoff-check`` on this database (``runs/r15/readback_timing.txt``):
every ``test_clk`` group of the models agrees with flat timing within 16 ps,
the resets within 9 ps, and the abstract and pin order with the database. The
``apb_clk`` groups (APB ports, ``scan_in[0]``, ``scan_out[0]``) differ by up
to 53.3 ps against the 30 ps bound, in both modes. ``apb_pclk`` drives
0.16 pF of wire at the slow corner out to the second root buffer of its tree
(``clkbuf_regs_5_apb_clk``, 0.9 mm from the pin), which a model clock pin
cannot hold. The row stands in ``signoff/pending``.

.. image:: r15/layout.png
