Adapazari-MBIST interface
=========================

Adapazari-MBIST tests the SoC's SRAMs over four shared test buses, analyzes the
fails of each memory for repair with two spare rows and two spare columns, and
sends one 64-bit fuse word per tested memory to the fuse controller. This
document specifies what is seen at the ports and in the software-visible
registers. The unit structure, floorplan and clocking are in the Adapazari-MBIST
specification.

Terms
-----

A *run* tests one memory on each enabled bus with the same March program. A
March *element* is an address order with up to eight *operations*, each a read
or a write of a data background or its inverse. A *row* is one word address of
the memory under test and a *column* is one bit position. A *fail* is a read
whose compared bits do not all match.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``test_clk``
     - in
     - Test clock, 115 MHz (8.695 ns). Clocks every unit but the APB slave.
   * - ``test_rst_n``
     - in
     - Test domain reset, active low, asserted asynchronously.
   * - ``apb_pclk``
     - in
     - APB clock (``apb_clk``), 50 MHz, asynchronous to ``test_clk``.
   * - ``apb_presetn``
     - in
     - APB domain reset, active low, asserted asynchronously.

Each reset is released inside the block through a two-flop reset synchronizer
in its own domain. In functional use the ``test_clk`` period must lie between
a quarter and two thirds of the ``apb_clk`` period. In scan shift both clocks
run at 40 ns and no run is made.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Each reset must be held low for at least 40 ns, which is two ``apb_clk`` cycles
and more than four ``test_clk`` cycles. Every flop of the domain is cleared
asynchronously at assertion, so the length only has to cover the reset
synchronizer of the domain and the sampling of the domain's *ready* flag by the
other domain. The ready flag stays low from the assertion of the reset until
the domain has released its reset and resynchronized (see below), which is
always longer than one cycle of the sampling clock.

Reset of the test domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A run in progress ends at once and produces no further fuse word. STATUS.ABORTED is set.
* ``busN_me``, ``busN_we``, ``busN_re`` and ``fuse_valid`` are low while the domain is in reset.
* The results table pointers, the log pointers, the drop, fail and stall
  counters, and the row tables' contents are lost. The log is empty afterwards.
* An APB access that needs the test domain (the test-domain window and START)
  completes with ``apb_pslverr`` while TEST_READY is 0. A window access that
  the test domain has not yet served when its reset asserts also completes
  with ``apb_pslverr``. One that it has already served can complete normally,
  with the data that it read before the reset, because its acknowledge may
  reach the APB domain before the ready flag falls there. A window write that
  completes with ``apb_pslverr`` because of the reset may have taken effect.
  A window access whose setup phase is sampled less than three ``test_clk``
  cycles before the reset asserts is never served.
* After release, the test domain adopts the current state of the APB
  handshakes without acting on it, then sets its ready flag. START is taken
  again once STATUS.TEST_READY reads 1.

Reset of the APB domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A START or ABORT written less than 80 ns before ``apb_presetn`` asserts can
  be lost. A run that the test domain has started goes on to its end with the
  descriptors that it sampled at START and writes its fuse words. The fuse
  link keeps sending.
* The APB registers return to their reset values, except STATUS.BUSY, which
  reads 1 from reset until the APB domain has resynchronized.
* Resynchronization waits until the test domain is idle (no run and no window
  access), then adopts the test domain's handshake state, empties the log by
  setting the read pointer to the write pointer, and sets the APB ready flag.
  BUSY then clears. START is refused exactly while a run is active or being
  started.
* While the APB domain is in reset or resynchronizing, the test domain ignores
  every handshake toggle and the log read pointer coming from it, and log
  records keep being written against the last read pointer that it saw.

Both resets together clear the whole block.

Test bus N (N = 0 to 3)
-----------------------

Buses 0 and 1 are on the north edge and buses 2 and 3 on the south edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``busN_sel[7:0]``
     - out
     - Collar select of the memory under test (descriptor SELECT).
   * - ``busN_addr[8:0]``
     - out
     - Word address.
   * - ``busN_wdata[63:0]``
     - out
     - Write data. All 64 bits carry the background, whatever the width.
   * - ``busN_me``
     - out
     - Memory enable, high for every operation.
   * - ``busN_we``
     - out
     - Write enable.
   * - ``busN_re``
     - out
     - Read enable.
   * - ``busN_rdata[63:0]``
     - in
     - Read data.
   * - ``busN_rvalid``
     - in
     - Read data valid.

All outputs come from the request port register, and all inputs go straight
into the response port register. ``busN_me``, ``busN_we`` and ``busN_re`` pass
through one gate after the register, which holds them low while ``scan_mode``
is 1. With no operation, ``busN_me``,
``busN_we`` and ``busN_re`` are low and the other outputs hold their last value.
Exactly one of ``busN_we`` and ``busN_re`` is high with ``busN_me``.

Round trip
~~~~~~~~~~

A read whose request is on the outputs in cycle *t* must be answered with
``busN_rvalid`` high and the data on ``busN_rdata`` in cycle *t* + *L* - 1,
where *L* is the descriptor's ROUND_TRIP (2 to 6). The expected data of every
read is compared in that cycle, whether ``busN_rvalid`` is high or not, on the
bits 0 to LAST_BIT. ``busN_rvalid`` must be high in exactly the answering
cycles. It is checked from the test domain's start of the run until the bus's
March has ended, and ignored while the bus is idle or disabled. Any cycle in
which ``busN_rvalid`` differs from "a read is due" is a bus error, which makes
the fuse word of that bus report BUS_ERROR. A missing word therefore also
counts as a fail on its compared bits, and an extra word compares nothing.

Operation order
~~~~~~~~~~~~~~~

For an element with *N* operations over the words 0 to LAST_ADDRESS, the bus
issues at each address all *N* operations in order, then moves to the next
address, ascending or descending as the element's DOWN bit says. One operation
is issued every cycle. The elements of a run are handed to the enabled buses
together, and a bus takes element *k* + 2 only after every enabled bus has
started element *k* + 1, so buses drift apart by one element at most. A bus
that is a whole element ahead of another enabled bus, or whose element is
shorter than the hand-over time, waits at the element boundary (see
Element hand-over). Otherwise the next element follows in the next cycle, so
March C- (ten operations per address) over 512 words takes exactly 5,120
cycles from the first operation to the last, as long as no fail queue fills.

The data of an operation at address *a*, bit *b*, is the background bit
XOR the operation's POLARITY:

.. list-table::
   :header-rows: 1

   * - BACKGROUND
     - Name
     - Bit *b* at address *a*
   * - 0
     - solid
     - 0
   * - 1
     - checkerboard
     - *a*\ [0] XOR *b*\ [0]
   * - 2
     - column stripe
     - *b*\ [0]
   * - 3
     - row stripe
     - *a*\ [0]

Element hand-over
~~~~~~~~~~~~~~~~~

Each bus reports the first operation of every element to the sequencer, which
hands the next element to the buses once every enabled bus has reported. An
element starts in the cycle in which its first operation is on the bus
outputs, and all counts are in ``test_clk`` cycles.

* Every enabled bus starts element FIRST in the same cycle.
* Element FIRST + 1 can start on a bus no earlier than 3 cycles after element
  FIRST started, and no earlier than the cycle after the bus's last operation
  of element FIRST.
* Element *k* + 2 can start on a bus no earlier than 5 cycles after the last
  enabled bus started element *k* + 1, and no earlier than the cycle after the
  bus's last operation of element *k* + 1.

Unless its fail queue stalls it, a bus starts the element in the first cycle
that meets both conditions. The 3 cycles are the program store read. The 5
cycles are the bus's report register, the sequencer's element count, the
sequencer's output register, the bus's input register and the element buffer.

An element therefore follows without a gap when the element before it has at
least 3 operations on the bus (element FIRST) or at least 5 (any later
element), and no other bus started that element later. March C- runs without a
gap on equal memories of 3 words or more. On a memory of one word its six
elements have 1, 2, 2, 2, 2 and 1 operations, so element 1 starts 3 cycles
after element 0, each further element 5 cycles after the one before, and the
run takes exactly 24 cycles from the first operation to the last. On two
words it takes 25 cycles.

Stalls
~~~~~~

Every fail is queued for the bus's analyzer, which accepts one fail every two
cycles. When the fail queue holds FAIL_QUEUE_DEPTH records, the bus stops
issuing until the queue drains below that level. Reads already issued complete
normally, and their fails go to a skid of ten further entries. No fail is ever
dropped. A stall moves later operations by whole cycles, so the operation order
and data do not change. A bus whose every read fails takes at most 2.2 cycles a
read (2.18 at FAIL_QUEUE_DEPTH 4 and *L* = 6), and two cycles a read with a
depth of 16.

The analyzer also accepts no fail during the first 512 cycles of a run, while
it clears its row table. A program whose first element reads can therefore
stall the bus during that time.

Fuse link
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``fuse_data[63:0]``
     - out
     - Fuse word (format below).
   * - ``fuse_valid``
     - out
     - A fuse word is offered.
   * - ``fuse_ready``
     - in
     - The fuse controller takes the word.

A word is transferred in every cycle in which ``fuse_valid`` and
``fuse_ready`` are both high. Once ``fuse_valid`` is high, it and
``fuse_data`` hold until the transfer. Words are sent once each, in the order
in which they were written to the results table. ``fuse_valid`` is low while
the test domain is in reset and while ``scan_mode`` is 1.

The fuse word of a bus is written to the results table when its analysis ends.
The buses of one run are written in bus order, 0 to 3, skipping disabled buses.
The table holds 256 words. When 256 words are written and not yet sent, the
allocator waits, and the run cannot end until a word has been sent. A low
``fuse_ready`` holds nothing else.

Fuse word
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 1:0
     - STATUS
     - 0 PASS (no fail), 1 REPAIRED, 2 UNREPAIRABLE, 3 BUS_ERROR.
   * - 3:2
     - BUS
     - Bus number.
   * - 11:4
     - SELECT
     - The descriptor's SELECT.
   * - 12
     - ROW0_VALID
     - Spare row 0 is used.
   * - 21:13
     - ROW0
     - Row replaced by spare row 0.
   * - 22
     - ROW1_VALID
     - Spare row 1 is used.
   * - 31:23
     - ROW1
     - Row replaced by spare row 1.
   * - 32
     - COL0_VALID
     - Spare column 0 is used.
   * - 38:33
     - COL0
     - Column replaced by spare column 0.
   * - 39
     - COL1_VALID
     - Spare column 1 is used.
   * - 45:40
     - COL1
     - Column replaced by spare column 1.
   * - 63:46
     -
     - Zero.

The used spares are listed in ascending order, so ROW0 is below ROW1 when both
are valid, and valid entries come first. With STATUS PASS, UNREPAIRABLE or
BUS_ERROR all spare fields are zero.

Scan and test
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_in[7:0]``
     - in
     - Scan chain inputs. Chain 0 holds the ``apb_clk`` flops.
   * - ``scan_out[7:0]``
     - out
     - Scan chain outputs. Driven low until the chains are stitched; then
       each carries the last register of its chain in every mode. In
       revision 2 every chain ends on a register with a reset, so
       ``scan_out`` is known after the reset of its domain; in revision 1
       ``scan_out[4]`` is not (integration notes, section Scan).
   * - ``scan_en``
     - in
     - Scan shift enable. Also enables every clock gate.
   * - ``scan_mode``
     - in
     - Scan mode. Bypasses the reset synchronizers, forces ``busN_me``,
       ``busN_we``, ``busN_re`` and ``fuse_valid`` low, and holds the eight
       internal macros idle, so that a scan sequence leaves the program store
       as it was.

In functional use ``scan_en`` and ``scan_mode`` are 0. After a scan sequence
the test domain must be reset before a run.

APB
---

APB3 slave, 32-bit data, little endian. ``apb_paddr[13:0]`` is a byte address,
and bits 1:0 are ignored. Accesses may be extended by wait states
(``apb_pready`` low), and every access completes within 16 ``apb_clk`` cycles.
A refused access completes with ``apb_pslverr`` high and has no effect,
except as section Reset of the test domain alone says. A refused read returns
zero.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``apb_paddr[13:0]``
     - in
     - Byte address.
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - APB3 control.
   * - ``apb_pwdata[31:0]``
     - in
     - Write data.
   * - ``apb_prdata[31:0]``
     - out
     - Read data, valid with ``apb_pready``.
   * - ``apb_pready``
     - out
     - Access completes. Low while ``apb_presetn`` is low.
   * - ``apb_pslverr``
     - out
     - Access refused, valid with ``apb_pready``.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x0000
     - ID
     - RO
     - 0x4D42_0002 in revision 2; 0x4D42_0001 in revision 1 (section
       Revisions). Bits 31:16 (0x4D42) name the block, bits 15:0 the
       revision of the register map.
   * - 0x0004
     - CTRL
     - WO
     - Bit 0 START, bit 1 ABORT. Bits 31:2 are ignored. Reads return zero.
   * - 0x0008
     - STATUS
     - RO
     - Bit 0 BUSY, bit 1 ABORTED, bit 2 TEST_READY, bit 3 APB_READY.
   * - 0x000C
     - PROGRAM
     - RW
     - Bits 5:0 FIRST, bits 13:8 LAST, bit 16 LOG_ENABLE. Other bits are
       ignored and read zero. Resets to zero.
   * - 0x0010 + 4N
     - BUSN_DESC
     - RW
     - Descriptor of bus N (format below). Resets to zero.
   * - 0x0030
     - LOG_STATUS
     - RO
     - Bits 9:0 number of records held (0 to 512).
   * - 0x0034
     - LOG_DATA_LO
     - RO
     - Bits 31:0 of the oldest record.
   * - 0x0038
     - LOG_DATA_HI
     - RO
     - Bits 63:32 of the oldest record, and removes it.
   * - 0x0100
     - RESULT_COUNT
     - RO, window
     - Bits 15:0 fuse words written since the test domain's reset.
   * - 0x0104
     - RESULT_SENT
     - RO, window
     - Bits 15:0 fuse words sent since the test domain's reset.
   * - 0x0108
     - RUN_SUMMARY
     - RO, window
     - Revision 2 only (refused in revision 1). Bit N FAILED: BUSN_FAILS is
       not zero. Bit 4+N DROPPED: BUSN_DROPS is not zero. Bit 8+N STALLED:
       BUSN_STALLS is not zero (N = 0 to 3). Bits 31:12 read zero.
   * - 0x0110 + 4N
     - BUSN_DROPS
     - RO, window
     - Bits 15:0 log records of bus N dropped in the last run, saturating.
   * - 0x0120 + 4N
     - BUSN_FAILS
     - RO, window
     - Bits 15:0 fails of bus N accepted in the last run, saturating.
   * - 0x0130 + 4N
     - BUSN_STALLS
     - RO, window
     - Bits 15:0 cycles in which bus N had an operation to issue and held it
       because its fail queue was full, in the last run, saturating.
   * - 0x1000 + 8K
     - PROGRAM_STORE
     - RW, window
     - Element K (0 to 63), bits 31:0 at +0 and bits 63:32 at +4.
   * - 0x2000 + 8K
     - RESULTS
     - RO, window
     - Results table slot K (0 to 255), bits 31:0 at +0 and bits 63:32 at +4.

Any other address is refused. A write to a register marked RO is refused.
Addresses marked *window* are served by the test domain through a request and
acknowledge handshake, so they take wait states. They are refused while
TEST_READY or APB_READY is 0. PROGRAM_STORE and RESULTS are also refused while
BUSY is 1. The counters of the window read zero after the test domain's reset,
and BUSN_DROPS, BUSN_FAILS and BUSN_STALLS are cleared when a run starts.
RUN_SUMMARY is formed in the test domain from BUSN_FAILS, BUSN_DROPS and
BUSN_STALLS when it is read, so it reads zero after the test domain's reset,
is cleared when a run starts, and otherwise shows the counters at the time of
the read. 0x010C is refused, and a write to 0x0108 is refused like a write to
any other RO register.

After an accepted START, the counters and RUN_SUMMARY can still read values
of the previous run until the test domain has started the new run: up to
five ``test_clk`` cycles after it takes the start request, so within 125 ns
of the write. BUSN_DROPS clears before BUSN_FAILS and BUSN_STALLS, so a read
in that interval can show a mix of the two runs. The counters and
RUN_SUMMARY are final for a run once BUSY reads 0.

Revisions
~~~~~~~~~

The ID register names the revision of the register map in bits 15:0.
Software tests bits 31:16 for the block and bits 15:0 for a least revision:
a later revision keeps every register of an earlier one.

.. list-table::
   :header-rows: 1

   * - ID
     - Revision
     - Releases
     - Register map
   * - 0x4D42_0001
     - 1
     - 1.0, 1.1
     - As above, without RUN_SUMMARY: 0x0108 and 0x010C are refused.
   * - 0x4D42_0002
     - 2
     - 1.2, 1.3
     - As above. Revision 2 adds RUN_SUMMARY at 0x0108 and changes nothing
       else; its ports, pins and timing are those of revision 1, except as
       the integration notes give them.


Status
~~~~~~

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Description
   * - 0
     - BUSY
     - Set by an accepted START. Cleared when the test domain reports the end
       of that run (or its abort). Reads 1 from an APB reset until APB_READY.
   * - 1
     - ABORTED
     - Set when a run ends by ABORT or by a reset of the test domain. Cleared by an accepted START.
   * - 2
     - TEST_READY
     - The test domain is out of reset and has resynchronized.
   * - 3
     - APB_READY
     - The APB domain has resynchronized after its reset.

Starting a run
~~~~~~~~~~~~~~

A write of CTRL with START set is accepted when BUSY is 0, TEST_READY and
APB_READY are 1, at least one descriptor has ENABLE set and FIRST is not above
LAST. Otherwise it is refused. Writes of PROGRAM and BUSN_DESC are refused
while BUSY is 1, so the test domain samples stable values. The test domain
samples PROGRAM and the four descriptors when it takes the start request, 30 to
80 ns after the write. BUSY reads 0 within 40 ``test_clk`` cycles and 5
``apb_clk`` cycles after the run's last fuse word is first offered on the fuse
link.

ABORT is taken only while BUSY and APB_READY are 1, and is otherwise ignored
without error. It stops every bus at once. Fuse words already written stay,
and no further word of the run is written. BUSY reads 0 within 56 ``test_clk``
cycles and 5 ``apb_clk`` cycles of the completion of the ABORT write. A write
with both START and ABORT set is refused.

Descriptor
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 0
     - ENABLE
     - Bus N takes part in the run.
   * - 3:1
     - ROUND_TRIP
     - Round trip *L*, 2 to 6. A write with another value is refused.
   * - 15:8
     - SELECT
     - Collar select of the memory under test.
   * - 24:16
     - LAST_ADDRESS
     - Words of the memory minus one (0 to 511).
   * - 30:25
     - LAST_BIT
     - Width of the memory minus one (0 to 63).
   * - 7:4, 31
     -
     - Ignored and read zero.

March element
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 0
     - DOWN
     - Address order: 0 ascending, 1 descending.
   * - 2:1
     - BACKGROUND
     - Data background, as in the table of test bus N.
   * - 5:3
     - COUNT
     - Operations in the element minus one (1 to 8 operations).
   * - 6 + 2K
     - WRITE
     - Operation K writes (1) or reads (0).
   * - 7 + 2K
     - POLARITY
     - Operation K uses the inverted background.
   * - 63:22
     -
     - Not used. Stored and read back as written.

The run executes the elements FIRST to LAST of the program store in order. The
March C- program, for example, is the six elements ⇕(w0), ⇑(r0,w1), ⇑(r1,w0),
⇓(r0,w1), ⇓(r1,w0), ⇕(r0).

Repair analysis
---------------

Fail record
~~~~~~~~~~~

For every fail the bus builds a record of the row (the address), the fail
count (the number of failing compared bits, 1 to 64), the first failing column
(lowest bit) and, when the count is 2 or more, the second failing column, with
the element index and the operation index.

Row entries and column counts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bus keeps a row entry for each of its 512 rows and a two-bit column count
for each of its 64 columns. All are cleared at the start of every run. A row
entry holds a count (0 to 3) and up to two recorded columns. A count of 3 marks
a must-repair row.

A fail is merged into its row's entry as follows.

1. If the entry's count is 3, nothing changes.
2. If the fail count is 3 or more, the entry's count becomes 3.
3. Otherwise the fail's columns that the entry has not recorded are new. If
   the entry's count plus the number of new columns is 3 or more, the count
   becomes 3. If not, the new columns are recorded after the existing ones in
   ascending order and the count is increased by their number.
4. Only in the last case, where the entry stays below 3, does each new column's
   count increase by one, saturating at 3. A column count of 3 marks a
   must-repair column.

Column counts therefore count distinct rows below must-repair at the time of
their fail. A row that later becomes must-repair keeps the counts that its
earlier fails made. Fails on the same row are merged in the order of the reads.

Residual faults
~~~~~~~~~~~~~~~

After the last operation of the run has been issued and its read answered,
compared and merged, the analyzer scans the rows 0 to LAST_ADDRESS in
ascending order. A row with count 3 is a must-repair row. A row with count 1
or 2 gives a residual fault for each recorded column, in recorded order, unless
that column is a must-repair column.

Allocation
~~~~~~~~~~

The verdict of a bus is taken in this order:

1. BUS_ERROR if any bus error was seen in the run.
2. PASS if no fail was seen.
3. UNREPAIRABLE if there are more than two must-repair rows or more than two must-repair columns.
4. With R' = 2 minus the must-repair rows and C' = 2 minus the must-repair
   columns, UNREPAIRABLE if there are more than 2R' + 2C' residual faults.
5. Otherwise a depth-first search covers the residual faults, taken in scan
   order. At each step it takes the first fault that no chosen row or column
   covers, and tries its row first (if a spare row is left), then its column
   (if a spare column is left). The first complete cover found is used,
   together with the must-repair rows and columns, and the verdict is
   REPAIRED. If the search finds no cover, UNREPAIRABLE.

Log
---

Records
~~~~~~~

With PROGRAM.LOG_ENABLE set, every accepted fail offers a log record.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - BUS
   * - 9:2
     - SELECT
   * - 15:10
     - ELEMENT (program store index)
   * - 18:16
     - OPERATION (index in the element)
   * - 27:19
     - ADDRESS
   * - 34:28
     - FAIL_COUNT (1 to 64)
   * - 40:35
     - COL0
   * - 46:41
     - COL1 (zero when the fail count is 1)
   * - 63:47
     - Zero

Each bus has a two-entry buffer, and a round-robin arbiter moves one record a
cycle from the buffers into the log. A record is dropped, and counted in
BUSN_DROPS, when its bus's buffer is full or when the log holds 512 records as
seen by the test domain. A record already in a buffer is dropped and counted
in the same way when it finds the log holding 512 records, so a full log never
delays the end of a run. The log never holds an analyzer. Records of one bus
stay in the order of their fails. The order between buses is free. Every
record of a run is in the log, or counted in BUSN_DROPS, before the run ends,
so LOG_STATUS and BUSN_DROPS are final once BUSY reads 0.

The log is a FIFO of 512 records. LOG_STATUS gives the records held. Reading
LOG_DATA_LO returns the low half of the oldest record, and reading LOG_DATA_HI
returns its high half and frees the entry. Reads of either while the log is
empty are refused. START clears neither pointer. The write pointer crosses to
the APB domain, and the read pointer to the test domain, as Gray codes, so the
count seen on each side is never above the true count of unread records in the
APB domain, nor below it in the test domain.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requesters
     - Outcome
   * - Results table (single port)
     - Allocator write, fuse link read, APB read
     - In that order in one cycle. APB reads only while BUSY is 0, when the
       allocator does not write.
   * - Program store (single port)
     - Sequencer read, APB read or write
     - Never meet. APB accesses are refused while BUSY is 1, and the sequencer
       reads only during a run.
   * - Row table (single port, per bus)
     - Clear, merge read, merge write, scan read
     - Never meet in one cycle. The clear ends before the first fail is
       accepted. Merge reads and writes alternate, and a merge read of the row
       just merged takes the merged entry in place of the stored word. The
       scan starts after the last merge write.
   * - Log write port
     - Four buses
     - One record a cycle, round robin among buses with a buffered record.
   * - Log read port
     - APB
     - Reads only. Writes and reads use different ports of the same
       entries, and an entry is read only after its write pointer has
       crossed.
   * - APB registers during a run
     - Software
     - PROGRAM, BUSN_DESC, START, PROGRAM_STORE and RESULTS are refused
       while BUSY is 1. Every other register can be read at any time.
