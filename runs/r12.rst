r12: sign-off's extraction rules, the fixed outline, and a routed database
=========================================================================

Commit d3241ed (RTL of 6fa241d). The flow was rebuilt from synthesis with two
changes: the stages' wire estimates were matched to the rules that sign-off
extracts with, and the outline was fixed at RTL freeze (core 3,396.96 x
831.60 um, die 3,417.12 x 854.28 um, 51.9%).

Sign-off's extraction
---------------------

A ``signoff run --only timing`` on a synthesized database wrote its extraction
script, which names the rules and the cut resistances::

    set ::so::rules "/opt/pdk/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules"
    set ::so::cuts [list "Cont" "22.0" "Via1" "20.0" "Via2" "20.0" "Via3" "20.0" "Via4" "20.0" "TopVia1" "4.0" "TopVia2" "2.2"]

So sign-off does not use the kit's magic rules, which r11 had extracted with
and which give about three times the capacitance. ``flow/extract.tcl`` now
extracts as that script does, with 11% more resistance and capacitance at the
slow corner and 11% less at the fast one (``signoff help timing``: "about 11%
from nominal"). ``flow/wire_rc.tcl`` first set the platform's ``setRC.tcl``
values with the same factors and the 20 ohm cuts.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS, slow (ns)
     - Hold WNS slow / fast (ns)
   * - placement repair, ideal clocks
     - +0.614 / 0
     - +0.074 / +0.030
   * - clock tree, after repair
     - +0.359 / 0
     - +0.058 / +0.050
   * - global route, before repair
     - -2.337 / -
     - -0.504 / -0.474
   * - global route, after repair
     - -0.280 / -2.17
     - +0.143 / -0.044
   * - detailed route, extracted
     - -1.975 / -155.2 (187 endpoints)
     - +0.011 / -0.076 (3 endpoints)

Global route: 0 overflow (Metal2 49.3%, Metal3 50.0%, Metal4 13.0%, Metal5
24.4% of resources). Detailed route: 0 router violations, 0 antenna nets, 0
unrouted nets, in 1,501 s on 8 threads with both extractions. The test clock's
latency spread over all registers is 1.35 ns at the clock tree (2.58 to 3.93
ns, slow); the project's port-skew script read the clock-tree database with
placement parasitics and found every port register within 300 ps of its
clock's mean at all three corners (worst -203 ps, apb_clk, typical).

Diagnosis
---------

The extracted setup is 1.7 ns worse than the global-route estimate. The worst
path is the same in both (``u_bus2.u_generator.issue_operation[1]`` to
``u_bus2.u_port.bus_wdata[18]``), with loads that grow on extraction::

    net driver                          global route   extracted
    issue_operation[1]/Q                0.211 pF       0.302 pF
    _62841_/Y (nand2_2)                 0.157 pF       0.281 pF
    place18002/X (buf_2)                0.247 pF       0.382 pF

``scripts/fit_wire_rc.py`` fitted the slow extraction of this database
(5,143 sampled nets) by layer::

    Metal2: 0.1620 fF/um, 0.4908 ohm/um
    Metal3: 0.1725 fF/um, 0.4896 ohm/um
    Metal4: 0.1983 fF/um, 0.4858 ohm/um
    Metal5: 0.2094 fF/um, 0.4890 ohm/um
    via: 0.0444 fF, 22.27 ohm

against ``setRC.tcl`` times 1.11: 0.188, 0.203, 0.185 and 0.095 fF/um and
2.81, 1.71, 0.70 and 0.76 ohm/um. Metal5, which carries the long east-west
nets, has 2.2 times the capacitance that the stages assumed, and nets of over
300 um came out 1.55 times heavier in total. The fix is to take the fitted
figures, divided by 1.11, as the nominal values of ``flow/wire_rc.tcl``.

Gate-level simulation
---------------------

``signoff run --only gatesim,equiv`` on the global-route database passed
equiv (with ``scan_en`` = 0) and 19 of 20 gatesim items. It failed
``final/test=hazards,seed=10`` from three random starts::

    %Error: mbist_collar.sv:135: Assertion failed in mbist_tb.g_bus[2].u_collar.fail:
    bus 2 collar: op 1 (element 0 op 0):  read addr 7, expected write addr 0 (cycle 3351)

The synthesized netlist passed the same run. The stitched netlist shifts its
chains while ``scan_en`` is high, and the registers that drive the program
store's pins then write arbitrary words into it; the run after the scan
sequence read its first element from such a word. The RTL therefore holds the
enables of all eight macros low while ``scan_mode`` is 1 (specification,
sections Test and RTL freeze). That is an RTL change after freeze, and this
failing run is its reason. The next run, r13, starts from it.
