r22: second ECO round on weak drivers and macro pins
=====================================================

Commit ae53ae5 was cloned afresh and built from an empty folder with ``make
gds`` at 8 threads, on the tools of r17 (``runs/r22/tools.txt``). Every
stage from synthesis to the first ECO round gave the same DEF as r21
(``runs/r22/hashes.txt``, final DEF of ``13_eco`` 6fde71f0376aa916), so the
two runs differ only from the second ECO round (``13b_pins``) on, whose
script was changed after r21's sign-off failed on ``electrical``.

The second ECO round stopped twice, and each stop was mended in the script
and the build resumed at that round in the same folder:

* At ae53ae5 it stopped with ``eco_pins: FAIL, no capacitance for
  u_log.u_log_hi.write_port_dout[16]``: an SRAM output that nothing reads
  reports one total capacitance (0.0000) and no min-max range, which the
  parse did not take. It failed as it must on a line that it could not
  read; c84603f reads both forms.
* At c84603f the round ran through, and the flow's final report showed one
  pin over its limit: ``u_log.u_log_lo.u_sram/A_ADDR[7]`` at 0.63 ns
  against the SRAM view's 0.5952 ns. It had 0.495 ns at the round's start
  (0.199 pF of wire) and 0.625 ns after the round routed its neighbourhood
  again (0.255 pF), under the round's 0.5 ns threshold. c922b1e lowers the
  threshold to 0.45 ns.

At c922b1e the round buffered three macro input pins (``A_REN`` of the
results table at 0.451 ns, ``A_ADDR[2]`` and ``A_ADDR[7]`` of the low log
memory at 0.577 and 0.495 ns) and one register clock pin
(``u_bus1.resid_grant_q``, 0.174 ns), resized ``fanout31041`` from
sg13g2_buf_1 to sg13g2_buf_4 (2.529 ns of output slew), and buffered the read
data of the two log memories at ``B_DOUT[12]`` (65.4 fF) and ``B_DOUT[14]``
(56.7 fF). It rebuilt the wires of 50 nets; detailed route ended with no
violation, no antenna and no open net.

Stage figures
-------------

Slow corner unless named; the stages up to ``13_eco`` are r21's::

    13_eco      setup +0.296
    13b_pins    3 macro input pins, 1 register clock pin, 2 macro outputs buffered,
                1 weak driver resized; 0 router violations, 0 antennas
    14_final    setup +0.296  hold fast +0.013  hold slow +0.070  hold typ +0.060

The flow's final reports (``14_final_CORNER_drv.rpt``) list no pin over a
slew or capacitance limit. They list one fanout of 9 against the Liberty
limit of 8, ``clock_branch28743/X``, whose net has eight tree buffers and
one antenna diode (``ANTENNA_52``, put there by the detailed route of
``11_route``, as in r21); sign-off counts diodes as capacitance and not as
fanout.

Worst paths (``runs/r22/worst_setup.txt``, ``runs/r22/worst_hold.txt``):
setup at the slow corner is the path of r21, ``u_bus2.u_generator.
issue_operation[0]`` to ``_97370_`` through ``fanout31040`` (sg13g2_buf_1,
eight loads, 0.142 pF, 0.73 ns of slew), +0.296 ns; hold at the fast corner
is ``bus2_rdata[36]`` to its port register through the input buffer,
+0.013 ns, where the bus 2 port registers are clocked about 0.14 ns after
the mean of the port registers (``runs/r22/port_skew.txt``). Global route
(``runs/r22/congestion.txt``) had no overflow, with Metal2 at 50.2%, Metal3
at 51.1%, Metal4 at 12.5% and Metal5 at 23.2%.

Sign-off
--------

The views of this build were committed as 8e5592c, which changes no input
of the build, the clone was moved to it by a fast-forward, and ``make
signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=6`` in the same clone and folder
found every stage and view up to date and gave **SIGNOFF PASS** (30 passed;
not applicable: frozen, levels, faults, record; ``runs/r22/signoff.txt``).
``record`` wrote the figures to the clone's ``runs/signoff.csv`` and did not
compare them. ``electrical`` noted that antenna diodes count as capacitance
and not as fanout. The sign-off run took 58 minutes at 6 jobs.

Sign-off figures (``report.json`` of this run)::

    setup slack      +0.296 ns (func, slow)      hold slack +0.013 ns (func, fast)
    power_mw         53.13 mW                    clock_power_mw 16.95 mW
    clock_skew_ns    0.358                       port_skew_ns   0.206
    clock_slew_ps    99.6 (typical corner)       clock_latency_ns 1.328
    ir_drop_pct      0.098% (1.18 mV)            drc_violations 0, router_violations 0
    cell_area_um2    995,031                     placed_cells 56,633, utilisation 57.4%
    wire_length_um   3,469,515

Own checks
----------

``make signoff`` ran every own check after sign-off, and all passed
(``runs/r22/own_checks.txt``): scan shift, port skew and its planted late
leaf, clock report, weak drivers, cell list, floorplan, four-state check,
and the read-back of the hand-off views with its planted late arc::

    slow  test_clk all  8402 pins  earliest 1.308  latest 1.687  mean 1.420  spread 0.378 ns
    typ   test_clk all  8402 pins  earliest 0.828  latest 1.139  mean 0.924  spread 0.311 ns
    fast  test_clk all  8402 pins  earliest 0.534  latest 0.805  mean 0.628  spread 0.271 ns
    slow  apb_clk  all   486 pins  earliest 0.863  latest 1.054  mean 0.954  spread 0.191 ns
    port registers within 212 ps of their clock's mean (bus 2, slow); 173 ps typical, 143 ps fast
    read-back: every group within 14.6 ps, clock insertion arcs within 7.9 ps (bound 30 ps)

The hold census (``make hold-census`` on this build) counts 589 hold
buffers, as in r21: 327 of them end at a scan input (308 at scan inputs
alone), 201 start at an input port, and no hold chain lies on a path of
less than 2.13 ns of setup slack. With the 389 delay cells at the macro
inputs that is 978 sg13g2_dlygate4sd3_1, against 1,762 hold cells in r16.

Run r23 repeats this build from an empty folder and is the release run.
