Adapazari-MBIST specification
=============================

Adapazari-MBIST is the memory BIST and built-in redundancy analysis block of
the SoC. It tests the SoC's SRAM instances, each of up to 512 words by 64 bits,
through collars on four shared test buses. For each tested memory it analyzes
the fails for repair with two spare rows and two spare columns, and sends one
64-bit fuse word to the fuse controller. The block is one flat level,
``mbist``, in IHP SG13G2 on the approved cell list. March tests run at the
SoC's memory clock of 115 MHz (``test_clk``), and software programs the block
over APB at 50 MHz (``apb_clk``). The block contains eight SRAM macros and
about 32,000 cells.

The ports, registers and formats, and the behaviour seen at the ports after
each reset, are specified in the Adapazari-MBIST interface. This specification
describes the design behind them.

Operation
---------

A run
~~~~~

A run tests one memory on each enabled bus, and all enabled buses run the same
March program. About 45 runs cover the SoC's memories, about 180 in all.

Software writes the program into the program store through the register
window, then writes PROGRAM, the descriptor of each bus and START. The APB
domain sets BUSY and flips its start toggle. The test domain sees the toggle at
the output of its synchronizer, takes the request in the next cycle and samples
PROGRAM and the four descriptors one cycle later. It then pulses ``run_start``
to all units.

Each enabled bus clears the 512 entries of its row table, one entry a cycle,
while its generator runs the first element. The sequencer keeps the next
element ready in each generator, so a bus issues one March operation per
cycle, also across element boundaries. Each read is compared with its expected
data when it returns, and each fail is queued for the bus's analyzer. The
analyzer merges the fail into the row table and the column counts and offers a
record to the log.

When a bus has issued its last operation and all its reads have been compared
and merged, its March has ended. The allocator serves the enabled buses one at a
time in bus order. The analyzer of the bus being served scans its row table and
passes each fault that is not covered by a must-repair row or column. The
allocator searches for a cover with the spares that are left and writes the
fuse word to the next slot of the results table. The fuse link sends the words
from the results table to the fuse controller.

The run ends when all enabled buses have been served, their fuse words are
written and the log's per-bus buffers are empty.
The test domain then flips its done toggle, and BUSY clears in the APB domain.

Run length
~~~~~~~~~~

March C- has ten operations per address and takes 10 × 512 = 5,120 cycles on a
512-word memory when no fail queue fills. After the March each enabled bus in
turn needs one scan cycle per row, one more for each row that gives two
residual faults, and at most 39 cycles for the grant, the search and the write
of its fuse word. Four 512-word memories with few faults therefore take about
5,120 + 4 × (512 + 39) = 7,324 cycles, or 64 us, plus some tens of cycles for
the start of the run and for its end after the last fuse word (Adapazari-MBIST
interface, section Starting a run). The 45 runs take about 2.9 ms of test
time.

Units and pipeline
------------------

Units
~~~~~

Each bus has an instance ``u_busN`` of ``mbist_bus`` with two clock gates,
one for its datapath and one for its analyzer. The sequencer, allocator, log,
fuse link, test-domain control and APB slave are shared.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Unit
     - Function
   * - ``mbist_apb``
     - APB3 slave, registers, descriptors, log read port, APB side of the
       crossings (``apb_clk``).
   * - ``mbist_test_ctrl``
     - Test side of the start, abort, done and window handshakes, run start
       and end, register window, test ready flag.
   * - ``mbist_sequencer``
     - Reads March elements from the program store and hands each to the
       generators of the enabled buses.
   * - ``mbist_generator`` (per bus)
     - Address and data-background generator, one operation per cycle.
       Stalls on the bus's fail queue.
   * - ``mbist_bus_port`` (per bus)
     - Request port register (84 bits) and response port register (65 bits).
   * - ``mbist_delay_line`` (per bus)
     - Operation descriptor delayed by the memory's round trip.
   * - ``mbist_compare``, ``mbist_fail_encoder`` (per bus)
     - 64-bit masked compare, fail count and first two failing columns.
   * - ``mbist_fail_queue`` (per bus)
     - Fail records waiting for the analyzer.
   * - ``mbist_analyzer`` (per bus)
     - Row-table clear and read-modify-write, column counts, must-repair marks,
       residual scan.
   * - ``mbist_allocator``
     - Branch-and-bound search over the residual faults, fuse words, results
       table.
   * - ``mbist_log``
     - Arbitration of fail records into the 512 × 64 log.
   * - ``mbist_fuse_link``
     - Valid/ready output slice at the west edge.

The SRAMs, clock gates and synchronizers sit behind the wrappers
``mbist_sram_*``, ``mbist_clock_gate``, ``mbist_sync`` and
``mbist_reset_sync``.

Bus pipeline
~~~~~~~~~~~~

A read is issued in cycle 0. The cycles below are those in which each register
holds the read or works on it. L is the descriptor's ROUND_TRIP (2 to 6).

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Stage
     - Cycle
     - Work
   * - Generator
     - 0
     - Computes the address, the operation and the write data.
   * - Request port register
     - 1
     - Drives the ``busN_*`` outputs. The operation's descriptor enters the
       delay line.
   * - Response port register
     - 1 + L
     - Holds ``busN_rdata`` and ``busN_rvalid``. The delay line presents the
       descriptor in the same cycle.
   * - R1 compare
     - 1 + L
     - Regenerates the expected word from the descriptor, compares bits 0 to
       LAST_BIT when the delayed read flag is set, checks ``busN_rvalid``
       against the read flag and registers the 64-bit difference and the bus
       error bit.
   * - R2 encode
     - 2 + L
     - Counts the failing bits (1 to 64) and finds the first two failing
       columns.
   * - R3 queue write
     - 3 + L
     - Writes the fail record into the fail queue.
   * - Fail queue
     - 4 + L
     - The record is visible to the analyzer.

From the response port register to the queue entry the latency is 3 cycles, of
the 4 that are allowed. The delay line carries a 22-bit descriptor (read flag,
polarity, background, 9-bit address, 6-bit element index and 3-bit operation
index) through six stages, and ROUND_TRIP selects the tap. The expected 64-bit
word is regenerated at R1, so it is not delayed. The compare is driven by the
delayed read flag and not by ``busN_rvalid``, and any cycle in which the two
differ sets the bus's bus error for the run.

Fail queue
~~~~~~~~~~

The analyzer takes at most one fail every two cycles, so a run of fails fills
the queue. The generator stops issuing while the queue holds
``FAIL_QUEUE_DEPTH`` records or more. A stall cannot recall reads that are
already on the bus, so the queue has a skid of further entries for them.

A read takes L + 4 cycles from the generator to the queue. The full flag is
registered from the queue's occupancy, so the generator stops in the cycle
after the write that brings the queue to ``FAIL_QUEUE_DEPTH``. By then it has
issued at most L + 3 further reads, one for each cycle from the request port
register to R2. The skid is sized as L_max + 4 = 10 entries, which covers the
9 reads of the longest round trip with one entry to spare. The queue holds
``FAIL_QUEUE_DEPTH`` + 10 records in all (14 at the chosen depth of 4), and no
fail is dropped. A fail record is 37 bits wide (row 9, fail count 7, two
columns 12, element 6, operation 3).

Repair analyzer
~~~~~~~~~~~~~~~

Each bus has a 512 × 16 row table on a single-port macro. A row entry holds a
saturating count of failing columns in bits 1:0, the first recorded column in
bits 7:2 and the second in bits 13:8. A count of 3 marks a must-repair row.
Beside the table the analyzer keeps 64 two-bit saturating column counts, and a
count of 3 marks a must-repair column. The merge rule is given in the
Adapazari-MBIST interface, section Row entries and column counts.

At ``run_start`` the analyzer writes zero to all 512 entries, one a cycle, and
clears its column counts. It accepts no fail until the clear is done. In March
C- the first element only writes, so on a 512-word memory the clear ends before
the first read returns. The clear also removes what a reset, an aborted run or
scan shift left in the table.

Reads and writes of the table alternate, so the analyzer accepts one fail in
two cycles. For fail *n* read in cycle *t* the steps are as follows.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Cycle
     - Row-table port
     - Merge stage
   * - *t*
     - Read the row of fail *n*
     - Merge fail *n* − 1
   * - *t* + 1
     - Write fail *n* − 1
     - Register the entry of fail *n* straight from the macro
   * - *t* + 2
     - Read the row of fail *n* + 1
     - Merge fail *n*
   * - *t* + 3
     - Write fail *n*
     - Register the entry of fail *n* + 1

The merge, including the column-count update, completes in one cycle. The read
of fail *n* + 1 comes before the write of fail *n*, so when both are on the
same row the macro returns the stale word. The analyzer then merges fail *n* +
1 into the registered result of fail *n* in place of the word from the macro.
Fails two apart need no forwarding, because the write lands first.

End of March and residual scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A bus's March has ended when all of the following hold:

* the last operation of the last element has been issued,
* the delay line and the stages R1 to R3 hold no read,
* the fail queue is empty,
* the row-table write of the last fail has been done.

Only then, and once the allocator grants the bus, does the analyzer start its
residual scan. It reads rows 0 to LAST_ADDRESS, one a cycle. Rows with count 3
are reported as must-repair rows. Rows with count 1 or 2 give one residual
fault for each recorded column that is not a must-repair column, one fault a
cycle, and a row with two such faults holds the scan for one cycle. The scan
ends after the last fault has been passed, when the analyzer reports the
must-repair rows and columns to the allocator.

Sequencer
~~~~~~~~~

At ``run_start`` the sequencer reads elements FIRST and FIRST + 1 from the
program store and pushes both into the two-entry element buffer of each enabled
bus. Each bus reports when it issues the first operation of an element. Element
*k* + 2 is pushed once all enabled buses have started element *k* + 1, and
disabled buses are not counted. Between a bus's report and the next element in
its buffer there are two register stages each way, the sequencer's count and
the element buffer, five cycles in all (three for the second element, which
waits only for the program store read). An element of at least that many
operations costs no cycle at its boundary. The exact rule is given in the
Adapazari-MBIST interface, section Element hand-over.

The buses therefore drift apart by at most one element. A bus that finishes
element *k* + 1 before the slowest enabled bus has started it waits at the
element boundary until that bus does. This happens when its memory is smaller
or when the slower bus has stalled on its fail queue.

Allocator and fuse link
~~~~~~~~~~~~~~~~~~~~~~~

The allocator serves one enabled bus at a time, from bus 0 to bus 3, and skips
disabled buses. It grants a bus with a level, keeps the grant until it has seen
the bus's scan done, and moves to the next bus after it has written the fuse
word. A bus whose March ends before its grant waits.

The allocator stores up to eight residual faults, which is 2R' + 2C' for R' =
C' = 2, and a ninth makes the bus unrepairable. The search branches on the
first uncovered fault, row first, then column, to a depth of at most four
spares. That is at most 16 leaves and 31 nodes, at one node a cycle. The
verdict order is given in the Adapazari-MBIST interface, section Allocation.

The results table holds 256 words in completion order. The fuse link reads it
through its own pointer, so a low ``fuse_ready`` holds only the link. The
allocator waits only when all 256 slots are written and unsent. On the table's
single port the allocator's write goes first, then the link's read, then a
register-window read.

Log
~~~

With LOG_ENABLE set, each analyzer offers a record for each fail it accepts.
The log keeps a two-entry buffer for each bus, and a round-robin arbiter writes
one record a cycle from the buffers into the two 512 × 32 macros through their
test_clk port. A record that finds its bus's buffer full, or the log holding 512
records, is dropped and counted. The log never holds an analyzer. Four buses
failing at full rate offer two records a cycle, so the log is complete whenever
at most two buses fail at full rate.

The log is a FIFO. Its write pointer crosses to the APB domain and its read
pointer to the test domain, both as 10-bit Gray codes. Reading LOG_DATA_HI
frees the oldest entry, and START clears neither pointer. The data crosses
inside the two-port macros, which are read through their apb_clk port.

Links to the central units
~~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer and allocator sit near the middle of the strip, while the bus
ports spread along both long edges. A link longer than about 1 mm gets one
register slice per millimetre. Each ``mbist_bus`` registers all signals to and
from the central units once at its boundary, and the central units register
their outputs once, so each link between a bus and the central units has two
register stages. The protocols on these links are pulses, levels and streams
without back-pressure, so the added latency needs no handshake. Links are
pipelined, not multicycle.

Memories
--------

Each macro sits behind a wrapper that ties its BIST port off and ``A_DLY``
(and ``B_DLY``) to 1. The macro inside each wrapper is named ``u_sram``.

.. list-table::
   :header-rows: 1
   :widths: 38 30 16 16 10

   * - Instance
     - Macro
     - Size (um)
     - Clock
     - Orientation
   * - ``u_bus0.u_analyzer.u_row_table.u_sram``
     - RM_IHPSG13_1P_512x16_c2_bm_bist
     - 236.8 × 191.34
     - test_clk
     - MX
   * - ``u_bus1.u_analyzer.u_row_table.u_sram``
     - RM_IHPSG13_1P_512x16_c2_bm_bist
     - 236.8 × 191.34
     - test_clk
     - MX
   * - ``u_bus2.u_analyzer.u_row_table.u_sram``
     - RM_IHPSG13_1P_512x16_c2_bm_bist
     - 236.8 × 191.34
     - test_clk
     - R0
   * - ``u_bus3.u_analyzer.u_row_table.u_sram``
     - RM_IHPSG13_1P_512x16_c2_bm_bist
     - 236.8 × 191.34
     - test_clk
     - R0
   * - ``u_sequencer.u_program_store.u_sram``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 784.48 × 64.36
     - test_clk
     - MX
   * - ``u_allocator.u_results.u_sram``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 × 118.78
     - test_clk
     - R0
   * - ``u_log.u_log_hi.u_sram``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 × 219.77
     - A test_clk (write), B apb_clk (read)
     - MX
   * - ``u_log.u_log_lo.u_sram``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 × 219.77
     - A test_clk (write), B apb_clk (read)
     - R0

The macros have all their pins on one long edge, which faces south in R0 and
north in MX. Each macro's pins face the logic that uses it. Macro area is
626,206 um².

The read access times below are from the kit's slow_1p08V_125C views at the
smallest clock slew and load of their tables. They grow by about 0.05 ns at a
0.1 ns clock slew and a 5 fF load. Each data output feeds a register with no
logic between, placed at the macro's pin edge. The last column leaves the
uncertainty, a 0.40 ns setup time and the 5% derate on the access time out of
the read clock's period, which is what remains for wire and clock skew.

.. list-table::
   :header-rows: 1
   :widths: 26 14 16 22 22

   * - Macro
     - Read clock
     - Access (ns)
     - Left of 8.695 ns (ns)
     - Left for wire and skew (ns)
   * - 512x16 (row tables)
     - test_clk
     - 6.25
     - 2.45
     - 8.695 − 6.25 − 0.26 − 0.40 − 0.31 = 1.47
   * - 64x64 (program store)
     - test_clk
     - 5.15
     - 3.55
     - 8.695 − 5.15 − 0.26 − 0.40 − 0.26 = 2.63
   * - 256x64 (results table)
     - test_clk
     - 5.15
     - 3.55
     - 2.63
   * - 2P 512x32 (log)
     - apb_clk
     - 6.56
     - 2.14
     - 20 − 6.56 − 0.6 − 0.40 − 0.33 = 12.11

The row tables are the tightest reads, with about 1.5 ns left. The log is read
only on apb_clk, so its 6.56 ns does not have to fit the test_clk period.

The SRAM inputs need up to 0.85 ns of hold at the slow corner (address pins).
The kit has SRAM views for fast_1p32V_m55C only, so the macros' fast view is
named by file and paired with the cells' fast_1p32V_m40C corner. SRAM input
hold is repaired at the slow and the fast corner.

Clocks
------

Clock definitions
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
     - Setup uncertainty
     - Hold uncertainty
   * - test_clk
     - ``test_clk``
     - 8.695 ns (115 MHz)
     - 40 ns
     - 0.26 ns
     - 0.05 ns
   * - apb_clk
     - ``apb_pclk``
     - 20 ns (50 MHz)
     - 40 ns
     - 0.6 ns
     - 0.05 ns

The two clocks are asynchronous. In ``func``, ``scan_en`` and ``scan_mode`` are
held at 0 by case analysis, and in ``shift`` both are 1. Setup is timed at
slow_1p08V_125C and hold at slow_1p08V_125C and fast_1p32V_m40C, each with 5%
on-chip variation derates on cells and nets. The crossings keep the same
constraints in both modes (section Crossing signals).

Clock tree and gates
~~~~~~~~~~~~~~~~~~~~

``test_clk`` enters at the middle of the north edge, between bus 0 and bus 1,
and ``apb_clk`` enters on the west edge and serves the APB slave and the read
ports of the two log macros. The 16x buffers and inverters are used only in
the clock trees.

Each bus has two clock gates (``mbist_clock_gate``, an sg13g2_slgcp_1), one for
its datapath and port registers and one for its analyzer, so the block has
eight. ``scan_en`` drives the test enable of all gates, so that the gated
flops shift. The gates open at ``run_start`` and close some cycles after the
bus has gone quiet. The port registers of each clock must lie within 300 ps
of their mean clock arrival, so that the pins of an interface share one clock
latency in the block's timing model.

Clock distribution
~~~~~~~~~~~~~~~~~~

Both trees are built level by level by the flow, which finds the registers,
the clock gates and the macro clock pins by query. No tree builder is used,
and the trees contain no delay chain and no buffer ahead of a clock gate.
Every register and macro clock pin of ``test_clk`` sits six cells below the
port, so that a gated branch gets its latency from the levels themselves.

.. list-table::
   :header-rows: 1
   :widths: 12 30 32 26

   * - Level
     - Free registers (2,390)
     - Behind a gate (1,080 or 421)
     - Placement
   * - Root
     - one or two loads per root buffer
     - same
     - at the pin
   * - 5
     - head of the free branch
     - clock gate
     - head at the pin, gate at its registers' centre
   * - 4
     - 2 buffers
     - driver beside the gate
     - centre of their registers
   * - 3
     - 4 or 5 per level-4 buffer, up to 8 loads each
     - 3 to 5 behind a gate, by the span of its registers
     - centre of their registers
   * - 2
     - up to 7 leaves each
     - same
     - centre of their leaves
   * - Leaf
     - up to 8 registers
     - same
     - centre of their registers

``apb_clk`` has a root buffer at the pin, four level-3 buffers (two by
count, four by span), their level-2 buffers and leaves, so that its 484 registers and two macro pins sit
four cells below the port. The root buffer drives the 0.9 mm from the west
edge.

Every net of the trees, the leaves included, keeps to sign-off's fanout limit of
8, which sets the capacities of the levels. A leaf
serves up to 8 registers, a level-2 buffer up to seven leaves, which leaves
room for a macro leaf, and every level above up to eight loads. Each level
takes as few buffers as its capacity allows, and levels 3 and 4 take two at
least, so that no buffer drives a single one. The leaves and the level-2
nets, which carry most of the delay, are thus alike on every branch, and the
upper levels are as light as the branch permits. Where a branch's registers
spread wider, levels 2 and 3 take more buffers, up to the fanout: as many as
the weighted half perimeter of their registers' box divided by 300 um for
level 2 and 900 um for level 3. A level-2 net of bus 2's datapath branch that
reached leaves 500 um apart otherwise brought them 0.3 ns after the rest of
the clock.

The registers of a branch are divided by repeated cuts across x or y. A cut
may move within 25% of the point that divides the groups in proportion, to
where the two halves' boxes come out smallest, but never so far that a group
exceeds its capacity. A box's height counts three times, because a net that
spans the registers north and south of the macro band runs around the
macros. Each macro clock pin gets a leaf of its own beside the pin, fed from
the nearest level-2 net of its branch that has room for one more load. Every
net of the trees is named apart from the cells, so that a parasitics node
``NET:N`` never reads as a pin of a cell.

A buffer is first sized by its load, buf_8 up to 0.2 pF and buf_16 above.
The sizes are then chosen again from the top level down, so that the mean
arrival of the leaves below each buffer comes nearest to its clock's median
leaf arrival at the slow corner. A buffer may take any size whose band holds
its load.

.. list-table::
   :header-rows: 1

   * - Cell
     - Leaf (pF)
     - Other levels (pF)
   * - sg13g2_buf_4
     - up to 0.08
     - up to 0.15
   * - sg13g2_buf_8
     - up to 0.20
     - up to 0.35
   * - sg13g2_buf_16
     - over 0.15
     - over 0.10

The choice is made once on placement estimates and again on global routes,
because the estimates do not see the detour of a trunk net around the macro
band. The nets above the leaves carry the non-default rule ``clock_trunk``,
twice the width on Metal4 and Metal5 and twice the spacing on Metal2 to
Metal5.

Expected insertion and spread
"""""""""""""""""""""""""""""

At the slow corner each cell of the path takes 0.15 to 0.25 ns with its
net, as the per-buffer report of the tree stage gives it
(``9_cts_clock_tree.txt``): a root buffer about 0.2 ns with the port's net,
a clock gate 0.21 to 0.35 ns, a buffer level 0.15 to 0.25 ns, a leaf 0.15
to 0.25 ns with its registers. Six cells below the port therefore put
``test_clk`` at 1.3 to 1.9 ns, within the 2.2 ns target. The spread comes
from three sources: the root nets to gates at both ends of the block (up to
0.25 ns between the nearest and the farthest gate), the level-2 and leaf
nets of wide branches, which the cut by span bounds, and the sizes, which
are chosen again on global routes to bring each branch's leaves to the
clock's median. The fast corner takes about 0.43 and the typical corner
about 0.65 of the slow corner's delay (run r20). On r20's placement, with
the cut by span, global route gave:

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow (ns)
     - Fast (ns)
   * - ``test_clk``
     - 1.457 to 1.755, spread 0.298
     - 0.582 to 0.809, spread 0.228
   * - ``apb_clk``
     - 0.963 to 1.194, spread 0.231
     - 0.422 to 0.574, spread 0.153

The global-route figures count registers only. In run r20 the registers'
spread went from 0.434 ns at global route to 0.419 ns on the extracted final
database, and its macro pins, fed by leaves of their own, widened it to
0.443 ns. The figures that each release reaches are in the integration
notes.

Resets and crossings
--------------------

Resets
~~~~~~

``test_rst_n`` resets the test_clk flops and ``apb_presetn`` the apb_clk flops.
Each asserts asynchronously and is released through a two-flop reset
synchronizer (``mbist_reset_sync``) in the same domain. In ``scan_mode`` the
reset synchronizers are bypassed and the port resets reach the flops directly,
so the tester controls them. No flop is reset by the other domain's reset. A
domain learns of the other domain's reset through that domain's ready flag.

Ready flags
~~~~~~~~~~~

Each domain exports a ready flag (``test_ready``, ``apb_ready``). It is cleared
when the domain's reset asserts and set when the domain has resynchronized
after release. The other domain receives the ready flag through two stages and
every toggle, Gray pointer and status through three.

A change reaches the output of an N-stage synchronizer on the Nth or (N + 1)th
receiving edge after it, depending on how the first stage resolves a sample
taken as the input changes. After a reset asserts, the ready flag therefore
reads 0 on the second or third receiving edge, while a toggle, pointer or
status that the same reset changed shows its new value on the third or fourth.
The receiving logic acts on the other domain's values only in cycles in which
that domain's synchronized ready flag reads 1, so a value that a reset changed
is never acted on. The source reset is seen as not ready no later than any
value it changed. This order holds at any ratio of the clocks, provided that
the ready flag falls no later than the flops whose values cross. The ready
flag is therefore driven directly by the reset synchronizer's output, ahead of
the buffers of the reset tree.

Crossing signals
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 12 8 54

   * - Signal
     - Direction
     - Stages
     - Use
   * - ``apb_ready``
     - APB to test
     - 2
     - The APB domain is out of reset and resynchronized.
   * - ``test_ready``
     - test to APB
     - 2
     - The test domain is out of reset and resynchronized (STATUS.TEST_READY).
   * - start toggle
     - APB to test
     - 3
     - START. PROGRAM and the descriptors are bundled data.
   * - abort toggle
     - APB to test
     - 3
     - ABORT.
   * - window toggle
     - APB to test
     - 3
     - Register-window request. Address, write flag and write data are bundled.
   * - done toggle
     - test to APB
     - 3
     - End of a run. Carries the start toggle that launched the run. The
       aborted bit is bundled.
   * - window acknowledge toggle
     - test to APB
     - 3
     - End of a window access. Read data and error bit are bundled.
   * - test idle
     - test to APB
     - 3
     - No run and no window access in the test domain.
   * - log write pointer
     - test to APB
     - 3
     - 10-bit Gray code.
   * - log read pointer
     - APB to test
     - 3
     - 10-bit Gray code.
   * - log data
     - test to APB
     - none
     - Inside the two-port macros.

Bundled data is set at least one source cycle before its toggle changes and is
held until the next change. The receiver registers it without a synchronizer
in the cycle in which it sees the toggle change. Each crossing path, bundled
data included, is bounded by ``set_max_delay -ignore_clock_latency`` of 8.695
ns with ``set_false_path -hold``, in both modes. There is no blanket false
path.

Start, done and busy
~~~~~~~~~~~~~~~~~~~~

An accepted START flips the start toggle. BUSY is 1 while the start toggle
differs from the last done toggle that the APB domain has taken. When the test
domain ends a run, completed or aborted, it sets its done toggle to the start
toggle that launched that run. BUSY therefore clears only when the run of the
last START has ended, and the done toggle of an earlier run cannot clear it.
ABORTED is taken from the aborted bit bundled with the done toggle.

ABORT flips the abort toggle. On seeing it the test domain stops all units if
a run is active and ignores it otherwise. The run then ends after sixteen
cycles for records in flight, once the log's buffers are empty. A window access flips the window
toggle, and ``apb_pready`` stays low until the acknowledge toggle matches it.

After an APB reset, BUSY reads 1 until the APB domain has resynchronized. A run
that was active goes on with the descriptors that it sampled. When the
synchronized ``test_ready`` falls while BUSY is 1, the APB domain clears BUSY
and sets ABORTED, because the test reset has ended the run, and a waiting
window access completes with ``apb_pslverr``.

Resynchronization
~~~~~~~~~~~~~~~~~

While the other domain's synchronized ready flag reads 0, a domain follows that
domain's toggles without acting on them. The test domain keeps writing log
records against the last read pointer that it saw. The APB domain holds its
log pointers at zero and reports the log empty, because a test reset empties
the log. After its reset is released, each domain resynchronizes as
follows.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Step
     - Test domain
     - APB domain
   * - Release
     - 2 test_clk cycles after ``test_rst_n`` rises.
     - 2 apb_clk cycles after ``apb_presetn`` rises.
   * - Adopt
     - Takes the synchronized start, abort and window toggles as seen and
       sets its done and acknowledge toggles to match, without acting on
       them. The values are final once its three-stage synchronizers have
       filled, 4 cycles after release.
     - Waits until ``test_ready`` and test idle read 1 for three consecutive
       cycles, then sets its start toggle to the done toggle, its window
       toggle to the acknowledge toggle and its read pointer to the write
       pointer. This empties the log.
   * - Ready
     - Sets ``test_ready`` 16 cycles after release (139 ns).
     - Sets ``apb_ready`` 2 cycles after adopting (40 ns). BUSY clears.

The APB domain waits for several cycles of test idle because idle and the done
toggle of the last run can reach the APB side one edge apart. A window access
refused during the wait completes with ``apb_pslverr``.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

All flops of a domain are cleared as its reset asserts, so pipelines and
queues need no clock cycles to clear. The length is set by the crossings. The
other domain must see the ready flag low, and a low level is seen with
certainty when it spans two edges of the sampling clock, because the first may
fall on the transition and resolve to the old value. The ready flag stays low
longer than the reset, but the minimum is set on the reset alone so that it
does not rest on the resynchronization time. The sampling clock is apb_clk for
a test reset and test_clk for an APB reset, and the slower of them sets the
figure for both. Each reset must therefore be held low for at least 2 × 20 =
40 ns, which is 4.6 test_clk periods.

Clock ratio
~~~~~~~~~~~

At 115 and 50 MHz the synchronizer latencies are as follows, from a change at
the source to the synchronizer's output.

.. list-table::
   :header-rows: 1

   * - Receiving clock
     - Period
     - Two stages
     - Three stages
   * - test_clk
     - 8.695 ns
     - 8.7 to 26.1 ns
     - 17.4 to 34.8 ns
   * - apb_clk
     - 20 ns
     - 20 to 60 ns
     - 40 to 80 ns

The windows of two and three stages overlap in time. The order at a reset
assertion rests on counting receiving edges from one common launch, as shown in
section Ready flags, and not on these times.

On release the order is reversed. A receiver must see the adopted values no
later than the ready flag. An adopted value launched at *t*\ :sub:`a` is at the
receiver's output no later than 4 receiving periods later, and a ready flag
launched at *t*\ :sub:`r` no earlier than 1 receiving period later, so
*t*\ :sub:`r` − *t*\ :sub:`a` must be at least 3 receiving periods.

* The test domain's adopted values are final 4 cycles after release and its
  ready flag rises 16 cycles after release. The gap of 12 × 8.695 = 104 ns
  exceeds 3 × 20 = 60 ns. It holds for any apb_clk period up to 34.8 ns.
* The APB domain sets its ready flag 2 cycles after adopting. The gap of 2 × 20
  = 40 ns exceeds 3 × 8.695 = 26.1 ns. It holds for any test_clk period up to
  13.3 ns.

The two orderings therefore hold for a test_clk period between a quarter
(3 / 12) and two thirds (2 / 3) of the apb_clk period, which is the band of
functional use in the Adapazari-MBIST interface, section Clocks and resets.

The ratio also sets the following.

* One max-delay figure of 8.695 ns serves all crossings. A Gray pointer needs
  its bits to arrive within one period of its source clock, and bundled data
  must settle before the receiver can see the toggle, which is more than
  2 × 8.695 = 17.4 ns after launch at test_clk and 40 ns at apb_clk. One
  test_clk period meets both because test_clk is the faster clock.
* The minimum reset length is two periods of apb_clk, the slower clock.
* The test domain samples PROGRAM and the descriptors on the fifth or sixth
  test_clk edge after the start toggle arrives, 35 to 61 ns after the APB
  clock edge of the START write when the path delay of up to 8.695 ns is
  included. That lies within the 30 to 80 ns of the interface.
* A register-window access completes within the 16 apb_clk cycles that the
  interface allows. At worst it takes the 20 ns setup phase, about 14
  test_clk cycles (122 ns) to synchronize, take and decode the request, carry
  it over the register slices to the unit and back with the SRAM read and
  flip the acknowledge, and 6 apb_clk cycles (120 ns) to synchronize the
  acknowledge and complete. That is 262 ns, or 13 apb_clk cycles.

After a test reset, ``test_ready`` rises 2 + 16 = 18 test_clk cycles (156.5
ns) after ``test_rst_n`` rises. TEST_READY reads 1 in the APB domain 20 to 60
ns later, so START is accepted again from 177 to 217 ns after the reset ends. After an APB reset
with the test domain idle, APB_READY is set 10 or 11 apb_clk cycles (200 to
220 ns) after ``apb_presetn`` rises.

Timing budgets
--------------

Ports are timed with an sg13g2_buf_4 driver and a 20 fF load. A port budget is
the part of the period left inside the block after the external delay and the
uncertainty. It covers the clock latency to the port register, clock-to-Q and
the wire to the pin for an output, and the wire and setup less the clock
latency for an input.

.. list-table::
   :header-rows: 1
   :widths: 44 16 40

   * - Path
     - Budget
     - Derivation
   * - Bus input to response port register, request port register to bus
       output
     - 4.08 ns
     - 8.695 − 4.35 − 0.26
   * - Fuse link ports
     - 4.54 ns
     - 8.695 − 3.9 − 0.26
   * - APB ports
     - 11.4 ns
     - 20 − 8 − 0.6
   * - Scan ports
     - 50% of the period
     - Input and output delay of half the period, both modes
   * - Register slice to register slice, per millimetre of link
     - about 7.0 ns
     - 8.695 − 0.26 uncertainty − 0.40 clock-to-Q − 0.40 setup − 0.6 derate
   * - SRAM data output to register
     - about 1.5 ns
     - Section Memories
   * - Crossing paths
     - 8.695 ns
     - Max delay, section Crossing signals

The 0.6 ns of derate on a register slice is 5% of the 7 ns data path plus 5%
of the clock branches that launch and capture it apart from their common part.

Pins
----

Pin order
~~~~~~~~~

The 149 pins of each bus are contiguous and follow the collar order of its
cluster. The order is the same for all four buses. Position 1 is at the west
end of the bus's half of its edge, and bit 0 comes first in each group.

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - Positions
     - Pins
     - Direction
   * - 1 to 8
     - ``busN_sel[0]`` to ``busN_sel[7]``
     - out
   * - 9 to 17
     - ``busN_addr[0]`` to ``busN_addr[8]``
     - out
   * - 18 to 20
     - ``busN_me``, ``busN_we``, ``busN_re``
     - out
   * - 21 to 148
     - ``busN_wdata[k]`` then ``busN_rdata[k]``, for k = 0 to 63
       (``busN_wdata[0]`` at 21, ``busN_rdata[0]`` at 22,
       ``busN_rdata[63]`` at 148)
     - out, in alternately
   * - 149
     - ``busN_rvalid``
     - in

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Edge
     - Segment
     - Pins in order
   * - North
     - West half
     - Bus 0, positions 1 to 149, west to east
   * - North
     - Middle
     - ``test_clk``, ``test_rst_n``
   * - North
     - East half
     - Bus 1, positions 1 to 149, west to east
   * - South
     - West half
     - Bus 2, positions 1 to 149, west to east
   * - South
     - East half
     - Bus 3, positions 1 to 149, west to east
   * - West
     - North to south
     - ``apb_pclk``, ``apb_presetn``, ``apb_psel``, ``apb_penable``,
       ``apb_pwrite``, ``apb_paddr[0..13]``, ``apb_pwdata[0..31]``,
       ``apb_prdata[0..31]``, ``apb_pready``, ``apb_pslverr``, then
       ``scan_en``, ``scan_mode``, ``scan_in[0..7]``, ``scan_out[0..7]``,
       then ``fuse_valid``, ``fuse_ready``, ``fuse_data[0..63]``

On a 3,200 um edge each bus has about 1,580 um for its 149 pins, which lie
about 10 um apart.

Pin count
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
   * - Test buses, 4 × (84 out + 65 in)
     - 596
   * - APB
     - 85
   * - Fuse link
     - 66
   * - Scan
     - 18
   * - ``test_clk``, ``test_rst_n``
     - 2
   * - Total
     - 767

Registers
---------

The register map and the descriptor, March element, fuse word and log record
formats are given in the Adapazari-MBIST interface, section Register map and
the sections that follow it. Releases 1.0 and 1.1 implement revision 1 of the register
map and releases 1.2 and 1.3 revision 2 (section Revision 2).

Floorplan
---------

Outline
~~~~~~~

The block is a strip between the SoC's two SRAM clusters, with a 4:1 outline
and its long side east-west. The outline is fixed at RTL freeze from 52%
utilization of cells and macros over the core. RTL freeze is declared (section
RTL freeze), and the outline below is fixed.

The first estimate, made before any RTL existed, was:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Area
   * - 7,200 scan flops at 63.5 um² (sg13g2_sdfrbpq_1, 16.8 × 3.78 um)
     - 457,200 um²
   * - 24,800 other cells at 10 um²
     - 248,000 um²
   * - Cells
     - 705,200 um²
   * - Eight macros
     - 626,206 um²
   * - Cells and macros
     - 1,331,406 um²
   * - Core at 52%
     - 1,331,406 / 0.52 = 2,560,396 um²

At 4:1 that core would be 2 × √2,560,396 = 3,200 um long and 800 um high.

The fixed outline is derived from the frozen netlist (``FAIL_QUEUE_DEPTH`` 4),
synthesized and with its flops counted as their scan twins:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Area
   * - Cells, without the ABC buffers that the flow removes
     - 712,183 um²
   * - Growth of 8,871 flops to their scan twins
     - 128,764 um²
   * - Eight macros
     - 626,207 um²
   * - Cells and macros
     - 1,467,154 um²
   * - Core at 52%
     - 1,467,154 / 0.52 = 2,821,450 um²

The die is 4:1, with margins of 10.08 um east and west and 11.34 um north and
south between die and core. The core holds whole rows of 3.78 um and whole
sites of 0.48 um. For a core of n rows the core is H = 3.78 n high, the die is
H + 22.68 high and 4 (H + 22.68) wide, and the core is 4 H + 70.56 wide, which
is a whole number of sites only for even n. The least even n whose core holds
2,821,450 um² is 220:

* core 3,396.96 × 831.60 um = 2,824,912 um², utilization 1,467,154 /
  2,824,912 = 51.9%;
* die 3,417.12 × 854.28 um, aspect 4.000.

n = 218 gives 3,366.72 × 824.04 = 2,774,281 um², too small. The flow
(``flow/floorplan.tcl``) uses these figures and stops if a netlist needs over
2% more core than they give. The macro band keeps the proportions of the
table below.

Macro band
~~~~~~~~~~

The macros form one band along the middle of the strip, long sides east-west,
each pin edge facing the logic that uses it. Buses 0 and 1 with their ports lie
north of the band, buses 2 and 3 south of it. The x ranges below are derived
from the estimate and move with the outline.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Core x (um)
     - Content
   * - 0 to 310
     - No macros. APB slave and crossings, fuse link slice and scan ports in
       the first 240 um.
   * - 310 to 995
     - Log pair, ``u_log_hi`` (MX) over ``u_log_lo`` (R0), 439.5 um tall.
   * - 1,080 to 1,317
     - Row tables of bus 0 (MX, north) and bus 2 (R0, south).
   * - 1,400 to 2,184
     - Program store (MX) over results table (R0), with the sequencer north
       and the allocator south.
   * - 2,280 to 2,517
     - Row tables of bus 1 (MX, north) and bus 3 (R0, south).
   * - 2,517 to 3,200
     - Logic only.

The channels between the stacks are 84.5, 83.2 and 95.5 um wide, open at both
ends. Soft blockages keep them free of cells except repeaters.

Layers and channels
~~~~~~~~~~~~~~~~~~~

Signals use Metal1 to Metal5, and TopMetal2 belongs to the SoC. The macros
block Metal1 to Metal4, so only Metal5 is free over them, and Metal5 runs
east-west. North-south nets therefore cross the band in a channel or
beyond its ends. About 300 nets cross (sequencer elements, residual faults, log
records and status of buses 2 and 3). A channel of 83 um holds about 2 × 83 /
0.48 = 345 vertical tracks on Metal2 and Metal4, so the three channels offer
about 1,100 tracks for them. The 596 bus port nets reach the north and south
edges over the logic bands without crossing the macros.

Links of more than about 1 mm, from the central units to the buses and to the
west edge, get one register slice per millimetre, as described in section Links
to the central units.

Power grid
----------

The grid has three parts:

* Metal1 follow-pins along the rows,
* TopMetal1 vertical straps over the whole block, which are the block's supply
  pins and are reached by the SoC's TopMetal2 grid,
* Metal5 horizontal straps over each macro, crossing its Metal4 supply pins.

``VDDARRAY!`` of each macro is joined to ``VDD``. Nothing is drawn on
TopMetal2. The static IR drop must be at most 3% of the supply on each rail,
measured from the TopMetal1 pins. The drop in the SoC's own grid adds to it and
is budgeted at the SoC level.

Test
----

The block has full scan in 8 chains of sg13g2_sdfrbpq flops, stitched by
placement. The approved list has no latch for a lockup stage, and the SoC does
not align ``apb_pclk`` with ``test_clk``, so no chain crosses a clock domain.
Chain 0 holds the apb_clk flops at the west end. Chains 1 to 7 share the
test_clk flops and differ in length by a few flops, about 1,000 each at the
estimate. A shift of 1,000 bits at 25 MHz takes 40 us.

No chain ends on the first stage of a synchronizer, so that a value that may be
metastable after capture passes through another flop before it reaches
``scan_out``. In ``scan_mode`` the reset synchronizers are bypassed, and an AND
gate after each port register forces ``busN_me``, ``busN_we``, ``busN_re`` and
``fuse_valid`` low, because those registers shift arbitrary data. This gate is
the only logic between a port register and its pin. In the same way
``scan_mode`` holds the chip, write and read enables of the eight macros low at
their pins, so that shift writes nothing into them: the program store keeps
its program through a scan sequence, and the other macros keep what they held.
After a scan sequence the test domain is reset before a run.

This gate on the macros was added after RTL freeze. Its reason is a failing
test: the gate-level run of ``+test=hazards`` (seed 10) on the stitched netlist
found a first element read from a program store that the shift had written,
while the synthesized netlist, which has no chains, passed the same run.

Cell list
---------

The block closes on the cell list approved by product engineering from the
foundry's automotive qualification data. A Python script builds reduced
Liberty views for each corner and a reduced LEF from the installed kit in the
build folder. It removes the cells below.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Removed cells
     - Kind
   * - sg13g2_ebufn_2, sg13g2_ebufn_4, sg13g2_ebufn_8, sg13g2_einvn_2,
       sg13g2_einvn_4, sg13g2_einvn_8
     - Tri-state buffers and inverters
   * - sg13g2_dlhq_1, sg13g2_dlhr_1, sg13g2_dlhrq_1, sg13g2_dllr_1,
       sg13g2_dllrq_1
     - Latches
   * - sg13g2_nand4_1, sg13g2_nor4_1, sg13g2_nor4_2, sg13g2_and4_1,
       sg13g2_and4_2, sg13g2_or4_1, sg13g2_or4_2, sg13g2_mux4_1
     - Four-input cells

The integrated clock gates sg13g2_lgcp_1 and sg13g2_slgcp_1 stay. The approved
list allows sg13g2_buf_16 and sg13g2_inv_16 on clock nets only, so both are
dont_use in all steps but clock tree synthesis. sg13g2_sighold is a bus keeper
with one inout pin and no latch group in its Liberty. It is on the approved
list and stays in the reduced views, but the flow does not use it. Fill uses
sg13g2_fill_* only. A second script reads the final netlist and fails on any
instance outside the list, including clock tree, hold, tie and fill cells, and
on any 16x cell on a net that is not a clock net.

Without four-input cells the 64-bit compare reductions and the allocator's
coverage checks need one more logic level.

Size
----

The block is planned at about 32,000 cells. The first estimate is built from
the widths of the design.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Flops of one bus
     - Flops
   * - Port registers (84 out, 65 in)
     - 149
   * - Fail queue and skid, 18 entries of 37 bits
     - 666
   * - Column counts, 64 × 2 bits
     - 128
   * - Delay line, 6 stages of 22 bits
     - 132
   * - R1 compare register
     - 64
   * - Log buffer, 2 entries of 45 bits (the record less its bus and zero
       bits)
     - 90
   * - One bus
     - 1,229

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Part
     - Cells
   * - Buses, 4 × 6,000 (about 1,230 flops each)
     - 24,000
   * - Sequencer
     - 1,500
   * - Allocator
     - 2,500
   * - APB slave, crossings and log
     - 2,500
   * - Total of the first estimate, at ``FAIL_QUEUE_DEPTH`` = 8
     - 30,500

The whole block has about 7,200 flops. One fail-queue entry is about 100 cells
on each of four buses, so ``FAIL_QUEUE_DEPTH`` moves the count by about 400
cells an entry. Its range is 4 to 16 (default 4, see Measured size). At the first synthesis
it is set to the value in that range whose cell count comes nearest 32,000. The
depth, the cell count and the stall count of the bench's fail bursts are
recorded with that synthesis run. A deeper queue also stalls less under fail
bursts.

Measured size
~~~~~~~~~~~~~

The first synthesis came out well above the estimate, because every flop
with an enable needs a multiplexer in front of it (the approved list has no
enable flop) and the queue, delay line and port registers hold more bits than
estimated. The counts below are synthesized cells without the buffers that
ABC inserts.

.. list-table::
   :header-rows: 1

   * - ``FAIL_QUEUE_DEPTH``
     - Cells
     - Flops
     - Run
   * - 8
     - 43,875
     - 9,478
     - r06
   * - 4
     - 41,071
     - 8,869
     - r08

Four entries move the count by about 2,800 cells, so no depth in the range
reaches 32,000, and the depth is set to 4, the value nearest to it. The
planned size of the block is therefore about 41,000 cells with 8,900 flops,
and the floorplan is derived from that count. The stall count of the bench's
fail bursts at depth 4 is printed by the limits run of the testbench.

The sign-off limit on cells is 64,000. It is a ceiling, set at twice the
estimate because synthesis settings alone can move a cell count by half, and
the measured count lies well inside it.

RTL freeze
~~~~~~~~~~

RTL freeze is declared on the RTL of commit 6fa241d, the last change to
``rtl/``. The frozen netlist has 41,223 cells without ABC buffers (58,101
with them) and 8,871 flops, at ``FAIL_QUEUE_DEPTH`` 4, and the outline is
fixed from it (section Outline). From here on an RTL change
needs a reason from a report, a review or a failing test, and is recorded
with it; the outline stays fixed unless the netlist needs over 2% more core
than it gives.

Changes after freeze:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Netlist after it
   * - ``scan_mode`` holds the enables of the eight macros low (section Test)
     - failing test: gate-level ``+test=hazards`` (seed 10) on the stitched
       netlist read a program store written by shift
     - 41,147 cells without ABC buffers (58,003 with them), 8,878 flops;
       52.0% in the fixed outline
   * - Revision 2 of the register map: RUN_SUMMARY at 0x0108 and ID
       0x4D42_0002 (section Revision 2), made as an ECO on release 1.1
     - a new requirement on the register map after release 1.1, which is
       signed off and whose layout is frozen
     - the patched RTL synthesizes to 58,140 cells with ABC buffers and
       keeps every register of release 1.1; the layout keeps release 1.1's
       cells and adds the change (section Revision 2)
   * - The analyzer offers the log record of a fail that it accepts in the
       cycle in which ABORT reaches it (release 1.3), in the same ECO
     - failing test: that fail was counted in BUSN_FAILS but neither logged
       nor counted in BUSN_DROPS, against the Adapazari-MBIST interface,
       section Log
     - the patched RTL synthesizes to 58,292 cells with ABC buffers; the
       layout moves one input pin of each analyzer's offer gate and adds
       no cell (section Revision 2)

Revision 2
~~~~~~~~~~

Revision 2 of the register map adds RUN_SUMMARY at 0x0108 and makes ID read
0x4D42_0002 (Adapazari-MBIST interface, sections Register map and
Revisions). It adds no port, pin or register. Releases 1.2 and 1.3 are
revision 2, and releases 1.0 and 1.1 revision 1. Release 1.3 also offers
the log record of a fail that an analyzer accepts in the cycle in which
ABORT reaches it, which release 1.2 counts in BUSN_FAILS and loses.

Release 1.1 is signed off and its layout is frozen, so revision 2 is made as
an ECO on release 1.1's routed database, and the frozen design is left as it
is:

* The RTL, testbench, constraints and flow scripts of release 1.1 are not
  edited, so that ``make`` still rebuilds release 1.1's database from a
  clean checkout. The testbench and the bench's expected results stay in
  the lock.
* Every change to RTL, testbench, model and expected results is a patch in
  ``eco/``, which ``make eco-src`` applies to a copy under
  ``build/eco/src``. The patched RTL is synthesized as release 1.1's was,
  with the same settings and cell list.
* The netlist change is a small module of its own (``eco/rev2_change.sv``),
  mapped by hand to approved cells so that each net that crosses the block
  has a driver of drive 4, and proved equal to its behaviour
  (``eco/rev2_change_ref.sv``) by a SAT miter before it is used. It is
  spliced into release 1.1's final database by a script that finds each net
  by the register or port it belongs to (``flow/eco_rev2_netlist.tcl``).
  Sign-off's equivalence check compares the result with the patched RTL's
  synthesis, register by register.
* The analyzer's next log offer is one NOR3 of the inverted log enable,
  the bus's clear (``run_start`` or ``run_abort``) and the inverted
  accept. For the mend of release 1.3 the same script moves the clear's
  pin of each bus's gate to the nearest net of ``run_start``'s buffer
  tree, after it has checked that the pin is the clear's and that the other
  two inputs depend on neither run register. Four pins move, and no cell is
  added.
* Every scan chain ends on a register with a reset, so that each
  ``scan_out`` is known after the reset of its domain. Release 1.1's chain 4
  ends on ``u_log.write_addr[8]``, which has no reset, and ``scan_out[4]``
  is unknown after reset in a four-state simulation of its netlist. The
  same script swaps that register with the one before it in the chain,
  ``u_log.read_ptr[3]``, which has a reset and is no synchronizer stage:
  three nets change pins, and no cell is added.
* The new cells go into free sites, in place of filler cells: a cell that
  drives a register's D pin at that register, every other cell at the mean
  of the drivers of its inputs; no cell of release 1.1 moves. Only the touched nets are
  repaired and routed again, globally and then in detail. Setup and hold of
  the paths through them are judged on extraction and repaired with delay
  cells where hold misses.
* The ECO has its own sign-off configuration with the same locked limits,
  modes, corners and macros, a ``[frozen]`` table whose start is release
  1.1's final database, and its own targets (below).

The ECO starts only from release 1.1's final database: the build's hashes
of its DEF and netlist must equal the release's (``eco/release_1.1.txt``),
or the ECO stops.

Release 1.1 has no spare cells, so the change adds cells in the base layers.
A later change on this layout is again a base-layer ECO unless spare cells
are placed first.

Targets of the ECO:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
   * - Cells of the start moved (``cells_moved``)
     - 0
   * - Cells added (``cells_added``)
     - at most 300
   * - Cells removed (``cells_removed``); fillers that make room are counted
       apart
     - at most 300
   * - Nets routed again (``nets_rerouted``)
     - at most 600, about 1% of the nets
   * - Setup slack, func, slow
     - at least +0.266 ns
   * - Hold slack, func and shift, every corner
     - at least 0
   * - ``power_mw``, ``clock_power_mw``, bench workload
     - at most 58 and 22 mW
