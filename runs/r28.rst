r28: release 1.3 signed off by ``make signoff`` as one command
===============================================================

Run r28 runs ``make signoff SIGNOFF_ARGS=--record`` as one command in a
clean clone of commit b283db8 whose build folder began empty, so that one
run from a clean checkout stands behind release 1.3. Commit b283db8 changes
only the opening comments of the ECO's stage scripts
(``flow/eco_rev2_*.tcl``), which now name release 1.3, the release that
these stages build; no command of the flow, no RTL, patch, test or
constraint changed since r27's commit 77d7270. Tools:
``runs/r28/tools.txt``, equal to r27's; host: ``runs/r28/host.txt``, of
the same kind and processor as r27's. The flow ran at 8 threads and
sign-off at 8 jobs (the Makefile's settings).

The command
-----------

The clone's ``build`` folder was a link to a new, empty folder. ``make
signoff SIGNOFF_ARGS=--record`` ran there from 22:09 to 04:17 UTC, 6 h 07 min
(``runs/r28/make_signoff.txt``: the commit, the stage lines, the sign-off
verdicts, the own checks' results and the exit status, from its log):

* release 1.1 built from the kit's views to GDS and its hand-off views
  (2 h 44 min; detailed route 41 min, the first ECO round 30 min, the pin
  round 32 min);
* ``signoff run signoff/mbist.toml --record -j 8``: **SIGNOFF PASS** (30
  passed; not applicable: frozen, levels, faults, record), in 72 minutes,
  the time of its DRC;
* ``make own-checks`` on release 1.1's database: every check passed, and
  each planted case failed as it must;
* the ECO of revision 2, from ``e1_synth`` to ``e7_gds`` and its hand-off
  views (``e4_route`` 34 minutes);
* ``signoff run signoff/mbist_eco.toml --record -j 8``: **SIGNOFF PASS**
  (31 passed; not applicable: levels, faults, record;
  ``runs/r28/signoff.txt``), in 67 minutes, the time of its DRC; ``frozen``
  5 of 5, ``equiv`` 6 of 6, ``bench`` 16 of 16, ``gatesim`` 24 of 24,
  ``mutants`` 2 of 2, ``drc`` 3 of 3, ``goals`` 15 of 15;
* ``make eco-own-checks``: every check passed, the four-state check on the
  patched RTL (2,129 samples) and on the final netlist (2,130 samples)
  among them, and each planted case failed as it must, the planted
  ``run_start_q`` on the offer gate's log enable pin among them;
* the command exited with 0.

Release 1.1's sign-off output is ``runs/r28/signoff_1.1.txt``. ``record``
wrote both configurations' rows of ``runs/signoff.csv`` equal to the
committed ones: the clone's checkout was still clean after the command.

Stage hashes
------------

Every stage of release 1.1 gave r23's and r27's hashes
(``runs/r28/hashes_1.1.txt`` against ``runs/r27/hashes_1.1.txt``), through
detailed route (11_route DEF 767870fc6f608e7a) to the final database (DEF
94163867a4978894, final.odb 07af67a272e77fb5, netlist 3b739a2c7973aa61),
except the file hash of the global route's database: 10_grt.odb
c38af2af54612868, against bc1f89151d4cd743 in r23 and r27. Its DEF and its
route guides are equal, and so is every later stage, file hashes included.
r26 saw the same two values of that file, on another processor; here the
processor was r27's, so the file is not fixed by the host alone. Which of
its contents differs was not looked into.

Every ECO stage gave r27's hashes (``runs/r28/hashes.txt``, equal to
``runs/r27/hashes.txt``): final DEF eab926b2e2d1b816, netlist
20fc79d6a05765c2. The changed comments changed the stages' keys, so every
ECO stage ran again and wrote the same database. The hand-off views that
the run built (``build/eco/handoff/``) equal the committed ``views/`` file
for file, and release 1.1's (``build/handoff/``) equal ``views/1.1/``,
twelve files each. The pictures of this run (``runs/r28/layout.png``,
``runs/r28/units.png``) are drawn from that database and equal r27's byte
for byte.

Before the command, on r27's build in this checkout, ``make eco-gds
eco-handoff`` ran the ECO stages with the new comments and gave r27's
hashes at every stage and the committed views file for file; and
``.ci/run`` passed on a clean clone of b283db8 with an empty HOME. Both ran
beside the command's first hour.

Figures
-------

The database is r27's at every stage, and the figures line of the ECO's
sign-off equals r27's entry for entry: setup slack +0.297 ns (0.29656),
hold slack +0.018 ns, power 53.134 mW, 58,292 synthesized cells, wire
3.4916e+06 um, 51,626 timed endpoints. The README's table of release 1.3
targets gives the rest, with run r27's figures equal to this run's. The
own checks passed within their bounds (their PASS lines in
``runs/r28/make_signoff.txt``): on the ECO's database, port registers
within 212, 173 and 143 ps of their clock's mean at slow, typ and fast,
``test_clk`` from 1.308 to 1.687 ns at the slow corner (spread 0.379 ns),
as in r27; no weak driver; 56,800 instances on the approved list; read-back
within 30 ps.

What was not done
-----------------

* ``signoff run signoff/mbist_eco.toml --release`` did not run on this
  build; it passed in r27 (32 passed) on a database with the same hashes at
  every stage.
* The timing models were not compared entry by entry with release 1.2's
  again; they are r27's files.
* Carried over and still open: release 1.1's final netlist fails the
  four-state check on scan_out[4]; stage keys hold the checkout's absolute
  path; the chain-end rule swaps only the last two registers; the rewire of
  the log offer relies on the synthesized form of the offer gate; and the
  limits of ``+test=abortlog`` (README, section Status).
