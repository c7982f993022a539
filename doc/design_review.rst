Adapazari-MBIST design review
=============================

Before design work the specification was given, with the requirements, to
reviewers who had no part in it. They worked concrete cases through it, step by
step, and reported only faults they could show with a failing case. A second
review covered the revised specification together with the Adapazari-MBIST
interface. Each finding below is fixed in those two documents or has a
written reason for no change.

Bench runs are runs of the top-level testbench, selected with ``+test=``. The
scan shift simulation and the placement check are scripts of the project.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - The first run after reset on a fault-free memory reads 512 row entries
       of power-up content, about a quarter of them with count 3, and reports
       the memory unrepairable. An aborted run or scan shift has the same
       effect.
     - Serious
     - Each run clears all 512 row entries, one a cycle, during the first
       element, and the analyzer takes no fail until the clear is done.
     - ``+test=review``, with random row-table contents, on the first run
       after reset, after an aborted run and after a shift sequence. Each expects
       PASS.
   * - R2
     - With a bus disabled, element *k* + 2 waits for a start report that
       never comes, and the run hangs.
     - Serious
     - All enabled buses run the same program, the element barrier counts
       enabled buses only, and the allocator skips disabled buses.
     - ``+test=review`` with one, two and three buses enabled, each ending
       within a watchdog bound with the expected fuse words.
   * - R3
     - Four buses failing on each read offer two log records a cycle to a log
       that takes one. Holding the analyzers cuts each to one fail per four
       cycles and stalls each bus for about 256 cycles.
     - Serious
     - The log never holds an analyzer. A record that finds its bus's buffer
       full is dropped and counted per bus.
     - ``+test=deadcols`` with four dead columns and logging on. An assertion
       in the analyzer holds it to one fail per two cycles. The model does
       not predict which records are dropped, so the bench checks that each
       bus's logged records are in the model's order and that logged plus
       dropped records equal the model's fail count, and ``+test=twobus``
       checks that with two buses failing no record is dropped.
   * - R4
     - A low ``fuse_ready`` stalls the allocator and with it the other buses'
       residual scans, and the next START can begin while row tables still
       hold the last run's faults.
     - Serious
     - The fuse link reads the results table through its own pointer and
       holds the allocator only when all 256 slots are unsent. A run ends only
       when all fuse words are written, and START is refused until then.
     - ``+test=review`` with ``fuse_ready`` held low across three runs, then
       released. Each word arrives once and in order, and an early START is
       refused.
   * - R5
     - Scan chain 0 shifts from apb_clk flops into test_clk flops. The SoC does
       not align the two clock pins, so an offset of 1 ns loses a bit per
       shift.
     - Serious
     - No chain crosses a clock domain. Chain 0 holds the apb_clk flops and
       chains 1 to 7 the test_clk flops. The crossing constraints stand in
       both modes.
     - Scan shift simulation of every chain. Placement check that each chain
       has one clock domain.
   * - R6
     - A descriptor write 40 ns after START is accepted and can be sampled by
       the test domain while it changes.
     - Serious
     - START sets BUSY in the APB domain, and descriptor and START writes are
       refused while it is set.
     - ``+test=review`` writes a descriptor in each of the first ten APB
       cycles after START and checks ``apb_pslverr`` and the memory tested.
   * - R7
     - The register-slice budget of 8.4 ns leaves out clock-to-Q (0.40 ns),
       setup (0.40 ns) and the derates (about 0.6 ns).
     - Minor
     - The budget is about 7.0 ns, derived in the specification, section
       Timing budgets.
     - Sign-off setup timing at the slow corner.
   * - R8
     - The widths in the design need about 1,230 flops a bus and 7,000 to 7,500
       in all, not 6,500.
     - Minor
     - The estimate is 7,200 flops and 0.71 mm² of cells. The floorplan
       coordinates are marked as derived from it.
     - First synthesis, flop and cell counts against the estimate.
   * - R9
     - The kit has SRAM views for fast_1p32V_m55C only, so a flow that picks
       macro views by the corner name fast_1p32V_m40C finds none and does not
       repair SRAM input hold there.
     - Minor
     - The macros' fast view is named by file and paired with the cells' fast
       corner. SRAM input hold is repaired at both corners.
     - Sign-off hold timing at the fast corner.
   * - R10
     - If synthesis matches the first estimate of 30,500 cells, the sizing
       rule raises the queue depth from 8 to 12 only to reach a cell count.
     - Minor
     - No change. The requirements name the queue depth as the area lever,
       with 4 to 16 entries accepted, and a deeper queue stalls less under
       fail bursts.
     - The first synthesis gave 43,875 cells, so the rule set the depth to
       4 (runs r06 and r08). ``+test=limits`` prints the stall cycles of the
       depth chosen (4,845 over 4,608 operations with every read failing).
   * - R11
     - The cell-list script removes sg13g2_sighold, which is neither a
       tri-state cell nor a latch in its Liberty, so the script embodies a
       list that was not approved.
     - Minor
     - sg13g2_sighold stays in the reduced views and is dont_use in the flow,
       so no instance appears.
     - Cell-list check of the final netlist.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - An APB reset alone during a run clears BUSY, so software can write
       descriptors and START while the test domain still runs the old run.
     - Serious
     - BUSY follows the done toggle, which carries the start toggle of the
       run it ends. After an APB reset BUSY reads 1 until the APB domain has
       resynchronized, which waits until the test domain is idle. A reset of
       the test domain ends the run, clears BUSY and sets ABORTED.
     - ``+test=hazards`` (APB reset during a run, test reset right after
       START) and ``+test=resets``.
   * - S2
     - The residual scan starts when the last operation has been issued,
       before the last reads return, so a fail on one of them is missed.
     - Serious
     - A bus's March ends only when the last operation has been issued, the
       delay line and R1 to R3 are empty, the fail queue is empty and the
       last row-table write is done. The scan starts after that.
     - ``+test=hazards`` and ``+test=repair`` with a coupling fault at a
       round trip of 6 that only the last, descending element finds.
   * - S3
     - The handshake flops of a crossing are cleared by the other domain's
       reset as well, so a reset of one side leaves request and acknowledge
       unequal and the other side takes a phantom request.
     - Serious
     - No flop is reset by the other domain's reset. Each domain exports a
       ready flag, synchronized with two stages against three for each
       toggle, Gray pointer and status, and the receiver acts only while the
       flag reads 1. After release each side adopts the other's handshake
       state before it sets its flag.
     - ``+test=resets``, each reset alone and both together at minimum length,
       in mid-traffic and in each cycle of a transfer between the clocks.
   * - S4
     - The meaning of ``busN_rvalid`` is not defined. A collar that does
       not answer gives no compare, and a dead collar passes.
     - Serious
     - Each read is compared on the delayed read flag, whatever
       ``busN_rvalid`` says. Any cycle in which ``busN_rvalid`` differs from
       the read flag is a bus error, and the bus reports BUS_ERROR.
     - ``+test=hazards`` with a collar that never answers, and
       ``+test=limits`` with a missing and an extra word.
   * - S5
     - When a log entry is freed is not defined, so the test side cannot tell
       free entries from unread ones, and clearing a pointer at START moves
       its Gray code by more than one step.
     - Serious
     - The log is a FIFO with Gray-coded pointers crossing in both
       directions. Reading LOG_DATA_HI frees the oldest entry, and START
       clears neither pointer.
     - ``+test=hazards`` with records left unread across runs, ``+test=apb``
       with log reads, ``+test=resets`` with resets of each domain, and
       ``+test=deadcols`` with the log full.
   * - S6
     - During scan shift the port registers shift arbitrary data, so
       ``fuse_valid`` and the bus write enables toggle at the pins and reach
       the SoC.
     - Serious
     - ``scan_mode`` forces ``busN_me``, ``busN_we``, ``busN_re`` and
       ``fuse_valid`` low.
     - ``+test=hazards`` holds ``scan_mode`` at 1 with ``scan_en``
       toggling while fuse words wait and a run goes, and checks that these
       outputs stay low.

Clock distribution review
-------------------------

The first plan of the clock distribution (taps of at least 300 registers,
with the tree builder below them, as built in its trial 6 on release 1.0's
placement) was given, with the specification's clock, floorplan, budget,
test and cell-list sections and the targets of release 1.1, to a reviewer
who had no part in it, before any routed build. The review was on paper.
Run r18 routed that plan. The flow now builds the distribution of the
specification (section Clock distribution). Run r19 built its first form,
with leaves of up to 42 registers, and failed sign-off on the fanout of
those leaves. Run r20 held the leaves to eight registers and failed on the
slew of three register clock pins on leaves with a far register. Run r21
cut levels 2 and 3 by span as well as by count and failed on the slew
behind a weak driver of the first ECO round, which the second round now
resizes. Run r23, release 1.1, built that flow and signed off; the last
column gives r23's figure for each row unless it names another run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 31 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - By the plan's own figures at global route the latest ``test_clk``
       pin is at 2.585 ns and the spread is 1.00 ns, against 2.2 and 0.40 ns.
       Tap arrivals spread by 0.31 ns, and the builder's trees below the taps
       add 0.8 to 1.2 ns by the shape of the tap's area. Where a tap buffer
       drives only the builder's root, or an analyzer gate's driver feeds a
       tap buffer at the same spot, a stage is spent for no load.
     - Serious
     - Done. The tree builder is gone, every ``test_clk`` register and
       macro pin is the same number of cells below the port, the sizes are
       chosen for equal leaf arrival on global routes, and levels 2 and 3
       take more buffers where their registers spread wider. The spread was
       0.588 ns in r19 (ten registers behind clock pin buffers on leaves of
       up to 42 registers) and 0.443 ns in r20 (level-2 nets of the bus 2
       and bus 3 datapath branches reaching leaves 500 um apart).
     - ``scripts/clock_report.tcl``: 1.308 to 1.687 ns at the slow corner,
       spread 0.378 ns, passes
   * - C2
     - Figures the targets need were not read on the plan's tree: macro pins
       and port registers at global route, slow-corner and shift hold,
       clock-gating checks, crossing slack, and the timing models against
       flat timing (then 53 ps on ``apb_clk`` groups and up to 155 ps on the
       insertion arcs).
     - Serious
     - Done. The run record of r19 gives every target with its stage,
       corner and run, and the read-back compares the models' clock tree
       arcs with flat latency measured as the models measure it, the
       port's driving cell left out, bounded at 30 ps.
     - ``make handoff-check`` and ``make handoff-check-bad``; ``make
       signoff``
   * - C3
     - Nothing in the plan holds the port registers to 300 ps. At the tree
       stage the worst is 291 ps, and the spread grows by a quarter to global
       route (about 364 ps by estimate). Bus port registers sit under four
       gates whose drivers differ by 0.27 ns, and the fuse link and chain
       ends sit on the west end of the free branch.
     - Serious
     - Done by the equal depth of the tree, without taps of their own.
     - ``scripts/port_skew.tcl``: passes at slow, typical and fast, worst
       212 ps (bus 2 inputs, slow)
   * - C4
     - The root nets are long and their split is not defined. The bus 3
       datapath gate is about 1,794 um of wire from the pin, and the bus 2
       analyzer gate, south of the program store, about 1,323 um through the
       channel; a root net with four or five such loads carries about 0.4 to
       0.5 pF (estimate), and no slew is given at the gates' clock pins.
       Level 1 sits beside the east half buffer, so the west half's clock
       runs back west.
     - Serious
     - Done. Five root buffers at the pin take one or two loads each, the
       free branch's head sits at the pin, and each level's buffer sits at
       the centre of its own loads.
     - ``build/flow/reports/10_grt_clock_tree.txt``: arrival and load of
       every tree buffer and gate at global route
   * - C5
     - The non-default rule seldom applies: global route put most of the
       trunk on Metal2 and Metal3, where the rule only doubles spacing,
       while Metal4 (12.5% used) and Metal5 (23%) have room.
     - Moderate
     - Open. The trunk nets still route on Metal2 to Metal5 like every
       clock net. Detailed route left trunk nets with the rule open without
       a report (run r18, four nets in the first ECO round of r19, seven in
       r21's); each
       routing stage now finds such nets and routes them again.
     - The open-wire check of every routing stage (``flow/back_setup.tcl``)
   * - C6
     - Fanout and sizing hold by observation, not by rule. A macro's buf_4
       can hang on a net that already has eight loads, the split of a net of
       16 loads adds a level to one tap only, the builder's buf_16 are sized
       by their own characterization, and the ``apb_clk`` root buf_16 drives
       one buf_4 about 781 um away (at least 164 fF, estimate).
     - Moderate
     - Done. The levels' capacities bound every fanout at 8, leaves
       included (r19's leaves took up to 42 registers and failed sign-off's
       fanout check; r20's passed it), a macro leaf is fed only from a net
       with room, and every buffer is sized within the load bands of the
       specification. A cut by count alone still put lone registers up to
       840 um from their leaf (r20, 189.8 ps of clock slew at the typical
       corner); the cut by span leaves one register over 0.17 ns at the slow
       corner in r21 and r23, which the second ECO round buffers.
     - The same tree report; sign-off's fanout and slew checks
   * - C7
     - Hold repair on the endpoint's branch covers the macro inputs only.
       Registers are left to ``repair_timing -hold``, which on r16 put delay
       cells on the worst setup path, and the plan checks only that one path.
     - Moderate
     - Open as a rule. In r23 no hold chain lies on a path of less than
       2.13 ns of setup slack, with 589 hold buffers and 389 delay cells at
       the macro inputs.
     - ``make hold-census``
   * - C8
     - The scan chains, stitched by placement, cross taps whose fast-corner
       arrivals span 0.51 ns, which explains the 494 hold cells at scan
       inputs.
     - Moderate
     - Open. The chains are not stitched again. 327 of the 589 hold buffers
       of r23 end at scan inputs.
     - Shift-mode hold at the fast corner and the hold-cell count;
       ``scripts/scan_shift.sh``
   * - C9
     - The gates move up to 1,000 um from their enable logic. Their clock
       arrives at 0.61 to 0.88 ns while an enable from a free register
       launches at up to 2.585 ns, which costs about 1.7 ns of the period
       plus wire (estimate).
     - Moderate
     - Open as a rule; the gates still sit at their registers' centre.
       Clock-gating setup is timed by sign-off in both modes.
     - Sign-off's timing check, func and shift
   * - C10
     - A synchronizer whose two stages land on different taps can lose up to
       the 1.0 ns spread from its resolution time.
     - Minor
     - Open. The stages are not tied to one leaf.
     - Sign-off's crossings check and the crossing bounds' slack, both modes
   * - C11
     - The power figures are scaled from a fixed-activity estimate at the
       tree stage (17.6 and 56.3 mW), before 1,179 hold cells, and leave
       1.7 mW of total margin.
     - Minor
     - Done. Sign-off measures both on the routed database with the bench
       workload, against goals in ``signoff/mbist.toml``.
     - Sign-off's ``power_mw`` and ``clock_power_mw``: 53.1 and 17.0 mW
       (47.7 and 11.7 mW in r19, 52.8 and 16.6 mW in r20)

Revision 2 review
-----------------

Before the ECO of release 1.2 was built, the requirements, the
specification, the interface with the revision 2 text, the RTL patch and the
ECO plan (the change, the method and the targets) were given to a reviewer
who had no part in them. It worked cases through them on paper, stopping at
five serious faults, and read no timing report. Its findings and what was
done with each:

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - E1
     - A read of RUN_SUMMARY in the first access after START can show a value
       of no run: BUSN_DROPS clears 3 test_clk cycles after the test domain
       takes START, BUSN_FAILS and BUSN_STALLS 5, so a read after a run with
       fails and drops on bus 0 (0x011) can return 0x001.
     - Serious
     - The interface states the bound: the counters and RUN_SUMMARY can show
       the previous run for up to five test_clk cycles after the start
       request is taken (within 125 ns of the write), and are final once BUSY
       reads 0. The RTL is not changed; the same holds for the counters of
       revision 1.
     - ``+test=summary`` reads RUN_SUMMARY in the first access after each
       accepted START and expects zero; it does not probe the interval itself
       (listed in the README)
   * - E2
     - The first ECO configuration named release 1.1's synthesis and
       database, had no ``[frozen]`` table and no ECO targets, so ``equiv``
       compared 1.1 with 1.1.
     - Serious
     - ``signoff/mbist_eco.toml`` names the patched RTL's synthesis
       (``build/eco/1_2_yosys.v``) and the ECO's final database and GDS, has
       ``[frozen]`` with release 1.1's final database as start, and the ECO's
       targets as goals. ``placement`` is not kept, since the fillers under
       new cells are removed; ``cells_moved`` at 0 is a goal and the ECO
       stages check every start cell's master, place and orientation.
     - The ECO configuration's ``equiv``, ``frozen`` and ``goals`` checks
   * - E3
     - The start of the ECO is a rebuild of release 1.1, which on another
       machine can route differently; ``frozen`` would then pass against that
       rebuild while the layout is not the released one.
     - Serious
     - The ECO stops unless the build's hashes of release 1.1's final DEF and
       netlist equal the release's (``eco/release_1.1.txt``).
     - ``flow/eco_start_check.sh`` before the ECO's netlist stage; ``make
       eco-start-check-bad`` fails it on a changed DEF hash
   * - E4
     - Both configurations compared the same hand-off views, so one of them
       fails ``rebuilt`` once the ECO changes the models; the integration
       notes give only release 1.1.
     - Serious
     - Release 1.1's views move to ``views/1.1/`` and release 1.2's are
       ``views/``; each configuration's ``[[rebuilt]]`` names its own pair
       (``build/handoff`` and ``build/eco/handoff``). The integration notes
       get a section on release 1.2. The RTL freeze table lists the change.
     - ``rebuilt`` in both configurations (release 1.2's: 12 of 12 in run
       r25); ``make eco-handoff-check`` (passes in run r25)
   * - E5
     - There was no testbench patch: the bench expected ID 0x4D42_0001 and
       0x0108 refused, and ``+test=summary`` did not exist.
     - Serious
     - ``eco/tb.patch``, written from the interface text apart from the RTL,
       sets the ID, changes the apb test's expectations for 0x0108 and adds
       ``+test=summary``; the four-state bench's ID is changed too. The model
       and expected results need no change.
     - The ECO configuration's ``bench``, ``coverage``, ``mutants`` and
       ``gatesim``; ``make eco-bench`` in CI
   * - E6
     - The plan gave hold targets at the fast corner only.
     - Minor
     - Hold at the slow corner, func and shift, are goals too; sign-off's
       ``slack`` holds every mode and corner in any case.
     - The ECO configuration's ``slack`` and ``goals``
   * - E7
     - The own checks (scan shift, four-state check, cell list, clock report)
       were not planned on the ECO's netlist, and a 16-input OR could take
       cells off the approved list.
     - Minor
     - ``make eco-own-checks`` runs each own check on the ECO's final
       database, netlist and views; the change is mapped with the reduced
       views and the spliced netlist goes through the cell-list check.
     - ``make eco-own-checks``; ``scripts/check_cells.py`` in the ECO's
       netlist and final stages. In run r24 only the weak-driver check ran,
       on the best routed database, and failed on 33 gates of the change.
       In run r25 every own check passed but the four-state check on the
       ECO's netlist, which failed on scan_out[4]; in run r26, with every
       chain ending on a register with a reset, every own check passed
   * - E8
     - A hand-drawn patch can differ from the patched RTL where the syntheses
       encode state machines, and the ID must be forced only on the load
       condition of prdata.
     - Minor
     - The patch is judged by sign-off's ``equiv`` against the patched RTL's
       synthesis, register by register. A first version with bit 0 of the
       access state as Idle failed it on prdata[1:0]; a SAT miter of their
       next-state logic gave the condition that both syntheses use, and
       ``equiv`` then passed.
     - The ECO configuration's ``equiv`` and ``rtl``
   * - E9
     - The slack of the new summary paths from the far buses to window_rdata
       was not known.
     - Minor (risk)
     - Measured on the ECO's extraction by the timing stage, which fails
       under the +0.266 ns target on a touched path. Run r24's best routed
       database: +0.284 ns at window_rdata[2], before the electrical repair
       that it still needs.
     - ``flow/eco_rev2_timing.tcl``; the ECO configuration's ``slack``
   * - E10
     - The ID had no fields, so software that compares all 32 bits with
       0x4D42_0001 rejects a release 1.2 part.
     - Minor
     - The interface defines bits 31:16 as the block and bits 15:0 as the
       revision, and says that later revisions keep every register.
     - ``+test=apb`` and ``+test=summary`` read ID
   * - E11
     - The specification's bundled-data rule (data set a cycle before its
       toggle) does not hold for window counter reads, where window_rdata
       loads on the edge that flips the acknowledge.
     - Minor
     - No fault: window_rdata holds until the next Decode, which needs a new
       request, and the acknowledge takes at least two apb_clk edges against
       the 8.695 ns bound on window_rdata. The ECO adds no crossing. The
       sentence is left as it is.
     - Sign-off's ``crossings`` (window_rdata is a qualified crossing) and
       ``+test=window``
