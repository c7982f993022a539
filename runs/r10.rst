r10: first clock tree and global route (trial on the r06 database)
==================================================================

The back-end stages (``flow/cts.tcl``, ``flow/grt.tcl``, ``flow/drt.tcl``,
``flow/fill.tcl``, ``flow/eco.tcl``, ``flow/final.tcl``) were first run on a
copy of the r06 database, which holds the RTL at ``FAIL_QUEUE_DEPTH`` 8 before
the changes of r08 and r09. The figures show where the back end stands and
are not those of the current RTL.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS, slow (ns)
     - Hold WNS slow / fast (ns)
     - test_clk latency spread, slow (ns)
   * - clock tree, after repair
     - -0.463 / -1.649
     - 0.077 / 0.049
     - 0.837 (2.569 to 3.406)
   * - global route, after repair
     - -0.183 / -0.610
     - -0.029 / -0.072
     - 0.791 (2.471 to 3.262)

Global route had no overflow::

    Metal2          212582        105968           49.85%             0 /  0 /  0
    Metal3          375398        187170           49.86%             0 /  0 /  0
    Total          1756770        503928           28.68%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 4838191 um

One detailed route ran to the end in 51 minutes on six threads and left no
antenna violation (``[INFO ANT-0002] Found 0 net violations.``), but the
script then stopped on a report line that read a pointer as an integer
(``drt.tcl, 28 expected integer``), so its database and DRC count were not
kept. A second detailed route was running when this record was written.

The spread of the test clock's latency over all 8,990 registers is 0.8 ns at
the slow corner. The project's port-skew script read the clock-tree database
with placement parasitics and found every port register within 217 ps of the
mean at each corner, inside the 300 ps window. Hold at the fast corner after
global route misses by 72 ps and needs the ECO stage. Not run: fill, ECO,
final views, GDS and any sign-off check of the routed design.
