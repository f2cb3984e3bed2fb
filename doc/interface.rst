Interface
=========

This chapter gives what is seen at the ports and registers of ``tre_top`` and
``tre_slice``. Sizes are given for ``BANKS`` = 6, the base and the ECO
revision. The derivative has ``BANKS`` = 8 (Specification, "Derivative at
eight banks"). Where the bank count changes a figure, the figure is written in
terms of ``BANKS``.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - west
     - core clock, 1.0 GHz in ``func``, 100 MHz in ``shift``
   * - ``rst_n``
     - in
     - 1
     -
     - west
     - core reset, active low, asynchronous
   * - ``trace_data``
     - in
     - 64
     - ``clk``
     - west
     - trace word, byte 0 in bits 7:0 is first in stream order
   * - ``trace_bvalid``
     - in
     - 8
     - ``clk``
     - west
     - bit i marks byte i of ``trace_data`` as valid
   * - ``trace_valid``
     - in
     - 1
     - ``clk``
     - west
     - the word is present; there is no backpressure
   * - ``rec_data``
     - out
     - 64
     - ``clk``
     - south
     - record word
   * - ``rec_valid``
     - out
     - 1
     - ``clk``
     - south
     - ``rec_data`` holds a word
   * - ``rec_ready``
     - in
     - 1
     - ``clk``
     - south
     - the host takes the word
   * - ``pclk``
     - in
     - 1
     -
     - south
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     -
     - south
     - APB reset, active low, asynchronous
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1 each
     - ``pclk``
     - south
     - APB control
   * - ``apb_addr``
     - in
     - 16
     - ``pclk``
     - south
     - byte address
   * - ``apb_wdata``
     - in
     - 32
     - ``pclk``
     - south
     - write data
   * - ``apb_rdata``
     - out
     - 32
     - ``pclk``
     - south
     - read data, valid with ``apb_ready`` on a read
   * - ``apb_ready``
     - out
     - 1
     - ``pclk``
     - south
     - ends the access phase
   * - ``apb_slverr``
     - out
     - 1
     - ``pclk``
     - south
     - the access failed and had no effect
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - shift enable, 0 in ``func``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     -
     - south
     - scan chains

Chains 0 to 7 run through slice S0 and then S1, chains 8 to 15 through S2 and
then S3, chains 16 to 18 through the top's ``clk`` registers and chain 19
through its ``pclk`` registers.

Trace input
-----------

A word is taken at each rising edge of ``clk`` where ``trace_valid`` is high.
Its valid bytes are taken in order from byte 0 to byte 7. Invalid bytes are
skipped, so any pattern of ``trace_bvalid`` is allowed, including none.

Every packet starts with a header byte, whose bit 7 is 1. Every payload byte
has bit 7 at 0 and carries 7 bits, least significant group first. A packet can
cross a word boundary and any number of idle cycles.

.. list-table::
   :header-rows: 1

   * - Header
     - Packet
     - Bytes
     - Payload
   * - ``0x80``
     - padding
     - 1
     -
   * - ``0x90``, ``0x91``
     - atom, not taken and taken
     - 1
     -
   * - ``0xA0``
     - cycle count
     - 4
     - 21 bits, cycle count in bits 19:0
   * - ``0xB0``
     - target
     - 3
     - 14 bits, block index in bits 11:0
   * - ``0xC0``
     - sync
     - 3
     - 14 bits, block index in bits 11:0
   * - ``0xD0``
     - timestamp
     - 8
     - 49 bits, timestamp in bits 47:0

Payload bits above the field are ignored. Any other header byte is a protocol
error and counts as a one-byte packet.

Decoding
--------

Atom, target and sync packets are branch events. A branch event is written to
the event queue only once the header of the next atom, target, sync or
cycle-count packet has been taken. If that header is a cycle-count header, the
event is marked as the end of its interval, and the packet's value is written
to the value queue when its last byte has been taken. Padding and timestamp
packets release nothing.

A cycle-count packet whose header follows another cycle-count header with no
branch event between closes an interval without instructions. Its value is
added to the unattributed-cycles register.

The decoder has three states.

.. list-table::
   :header-rows: 1

   * - State
     - Entered
     - Behaviour
   * - align
     - at core reset, and when ``CTRL.ENABLE`` rises
     - bytes are dropped until a header byte, which is decoded in the discard
       state
   * - discard
     - after align, after an event overflow or a protocol error
     - the pending branch event is dropped on entry, and branch events are
       dropped until a sync header; cycle values go to the
       unattributed-cycles register; the sync is written as a recovering sync
       and the state is run
   * - run
     - after the recovering sync
     - events and values are written as above

The event queue holds 32 events and accepts up to 8 in a cycle. The value
queue holds 16 values, and a value is reserved when its marked event is
written. An event that finds the event queue full, or a marked event that
finds the value queue full, is dropped, sets ``STATUS.EVENT_OVERFLOW`` and
puts the decoder into discard. The header that released the dropped event
starts its own packet in the discard state, so a sync header becomes the
recovering sync. The value of a cycle-count packet whose marked event was
dropped goes to the unattributed-cycles register. Fullness is judged without
the walker's pops of the same cycle, so an overflow can occur one cycle before
the queue is full. With the walker stalled and both queues empty, exactly 32
events and 16 values are taken.

A protocol error sets ``STATUS.PROTOCOL_ERROR`` and puts the decoder into
discard. The errors are an unknown header, a header that arrives before the
payload of the previous packet is complete, and a payload byte with no open
packet outside the align state. A cycle-count packet cut short in this way
gives the value 0. Other packets cut short are dropped. The pending branch
event is dropped, and the header that cut the packet starts its own packet in
the discard state, so a sync header that cuts a packet becomes the recovering
sync.

Cycle sum and timestamp records
-------------------------------

The decoder keeps a 48-bit running sum, which wraps, of every cycle-count
value taken since the last core reset or rise of ``CTRL.ENABLE``, including
values decoded in the discard state. Each timestamp packet gives a correlation
record: its timestamp and the running sum over every cycle-count packet ahead
of it in the stream. Records are decoded in every state but align. They wait
in a timestamp queue of 4 entries. A record that finds the queue full is
dropped, sets ``STATUS.TIMESTAMP_DROP`` and increments ``TIMESTAMP_DROPS``.
The decoder never stalls.

Block map
---------

The map holds 4,096 records of 39 bits, written and read over APB while
``CTRL.ENABLE`` is 0. While ``CTRL.ENABLE`` is 0 the trace input is ignored,
and the decoder, its queues and the walker are empty. The timestamp queue
keeps its records and sends them. Clearing ``CTRL.ENABLE`` drops the blocks of
the open interval, which stay counted in ``BLOCK_COUNT``. Intervals closed
before the clear are applied whole. An interval counts as closed when the
walker closed it (at its marked block, a sync or the 32-block limit) before
the clear reached the walker. The spreader is cleared only by a core reset, so
it goes on issuing every closed interval as credits allow, and it is empty
once they are issued. The clear reaches the walker two cycles after the write
of 0 to ``CTRL`` takes effect, and the last update of a closed interval leaves
the top at most 46 cycles later, not counting cycles in which the walker is
stalled. A drain that must include those intervals starts at least 48 such
cycles after the write takes effect. At the rated clocks a ``DRAIN.START``
written after the write of 0 has completed, and after ``DRAIN_BUSY`` has read
0 if a drain was running, meets this, since only a drain holds a slice for
long. The unattributed-cycles register and ``BLOCK_COUNT`` keep their values.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - kind
     - 0 conditional, 1 jump, 2 indirect, 3 fall-through
   * - 7:2
     - length
     - instruction count L minus 1 (L from 1 to 64)
   * - 11:8
     - offset
     - slot o of the first instruction within the first bucket, with o + L at
       most 64
   * - 24:12
     - first bucket
     - slice in bits 24:23, word in bits 22:16, bank in bits 15:12
       (bank below ``BANKS``)
   * - 36:25
     - target
     - taken-target block index
   * - 38:37
     - reserved
     - written 0

Buckets
-------

A bucket holds 16 instruction slots. Bucket index b counts from 0 to 4 x
``BANKS`` x 128 - 1 (3,071, and 4,095 in the derivative). Each slice owns a contiguous quarter. Within a
slice, consecutive buckets go to consecutive banks, then to the next word:

* slice = b / (``BANKS`` x 128)
* bank = b mod ``BANKS``
* word = (b mod (``BANKS`` x 128)) / ``BANKS``

The bucket after (slice, word, bank) is (slice, word, bank + 1), then
(slice, word + 1, 0) after bank ``BANKS`` - 1, then (slice + 1, 0, 0) after
word 127, and bucket 0 after the last.

A bucket word is 64 bits: the cycle sum in bits 63:24 (40 bits) and the
execution count in bits 23:0 (24 bits). Both wrap.

Walking
-------

The walker starts idle, and leaves idle at the first sync. Each cycle it looks
at block i:

* A fall-through block is walked without looking at the event queue, and the
  walk goes to i + 1 (4095 wraps to 0).
* A conditional block consumes an atom; it goes to the target if taken and to
  i + 1 if not.
* A jump block consumes an atom and goes to the target.
* An indirect block consumes a target event and goes to its index.

A block that consumes its event is walked in that cycle. With the event queue
empty the walker waits. A sync at the head of the queue is consumed in place
of the event that the current block needs: the current block is not walked and
the walk restarts at the sync's index. A sync therefore takes effect at the
next block that needs an event, after any fall-through blocks before it. Any
other event of the wrong kind (a target at a conditional or jump block, an
atom at an indirect block) sets ``STATUS.WALK_ERROR``, is consumed, the
current block is not walked, and the walker drops events until the next sync.
While the walker is idle or dropping events, every sync is taken as a
recovering sync.

Every walked block increments ``BLOCK_COUNT`` and joins the open interval.

Intervals and shares
--------------------

Each marked event takes exactly one value from the value queue, in order.

* A marked atom or target closes the open interval after the block that
  consumed it, with that value as its cycles C.
* A marked sync closes the open interval of the blocks walked before it, with
  its value, before the walk restarts.
* A recovering sync first closes any open interval with zero cycles and takes
  no value for it.
* A sync that is neither marked nor recovering leaves the open interval open,
  and the blocks after the restart join it.
* A marked event that closes an interval without instructions (no blocks), a
  recovering sync's own mark, and a marked event dropped by the walker, add
  their value to the unattributed-cycles register.
* An interval that reaches 32 blocks without being closed is closed after its
  32nd block with zero cycles, and ``STATUS.INTERVAL_LIMIT`` is set. The next
  value goes to the blocks after it. An interval of exactly 32 blocks whose
  last block consumes the marked event is exact.

For an interval of C cycles and N instructions, q = C / N and r = C mod N. A
block of offset o and length L touches k = ceil((o + L) / 16) buckets, from
its first bucket onwards. Bucket j of the block receives n instructions (slots
o to 15 of the first bucket, 16 in a middle one, and the rest in the last). If
the first instruction of that bucket's part is at position P in the interval
(counting from 0 in walk order), its update carries

* count n
* cycles q x n + min(max(r - P, 0), n)

The cycles of an interval's updates add up to C exactly. The
unattributed-cycles register is 48 bits and wraps.

Distribution and credits
------------------------

A block's updates form a group in slots 0 to k - 1; slot j goes to lane j of
the slice that owns its bucket. A group may address two slices when it crosses
a slice boundary. The top keeps a credit counter for each slice, reset to 0.
Credits are taken when a group leaves the spreader, one for each update, and
returned by the slice. The walker and everything between it and the slice
pins stall together, by one registered signal, when any slice has fewer than
four credits. That register is loaded from the counters' next values.

Slice ports
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock; synchronous reset from the top's reset tree, active low
   * - ``upd_valid``
     - in
     - 4
     - lane k holds an update
   * - ``upd_bank``
     - in
     - 4 x 4
     - bank of lane k in bits 4k+3:4k
   * - ``upd_word``
     - in
     - 4 x 7
     - word of lane k
   * - ``upd_cycles``
     - in
     - 4 x 20
     - cycle share of lane k
   * - ``upd_count``
     - in
     - 4 x 5
     - instruction count of lane k (1 to 16)
   * - ``credit_return``
     - out
     - 3
     - queue entries freed this cycle (0 to 4)
   * - ``drain_req``, ``drain_bank``, ``drain_word``
     - in
     - 1, 4, 7
     - drain and clear one bucket
   * - ``reg_sel``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 2, 16
     - register access
   * - ``rsp_valid``, ``rsp_data``
     - out
     - 1, 64
     - drained bucket word or register read data
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - scan

Every input is captured by a register at the pins and every output comes from
a register. The lanes of one cycle name different banks. A lane that carries
no update has all its fields at 0. The slice queue holds 32 updates. A group
that does not fit in the queue is dropped whole, sets ``STATUS`` bit 0 and
returns no credits. An update whose bank is ``BANKS`` or above is taken,
counted in ``UPDATES`` and discarded, and its credit is returned.

After reset the slice clears its buckets in 128 cycles, all banks at once.
When the last clear has been written it owes 32 initial credits, and each
entry that leaves its queue adds one more. ``credit_return`` gives up to four
owed credits a cycle. The first initial credit appears about 132 cycles after
the slice samples ``rst_n`` high. An entry's credit can appear on
``credit_return`` at the earliest three edges after the update was sampled.

A drain request reads the bucket, writes zero to it, and returns the value on
``rsp_data``. A register read returns its data in bits 31:0. A request that is
on the pins in cycle c is answered on ``rsp_valid`` and ``rsp_data`` in cycle
c + ``RSP_LATENCY``, with ``RSP_LATENCY`` = 4. A drain of a bank numbered
``BANKS`` or above answers a zero word. A register write has no response. The
top never sends a drain request and a register read to one slice in the same
cycle.

Slice registers
---------------

.. list-table::
   :header-rows: 1

   * - ``reg_addr``
     - Name
     - Access
     - Bits
   * - 0
     - ``STATUS``
     - read, write 1 to clear
     - 0 queue overflow (sticky), 1 clear sweep busy (read only), 15:2 read 0
   * - 1
     - ``UPDATES``
     - read, a write clears
     - updates written to the queue, 32 bits, wraps
   * - 2
     - ``MERGES``
     - read, a write clears
     - updates merged in the combining buffers, 32 bits, wraps; the count
       depends on timing and is at most ``UPDATES``
   * - 3
     - ``CONFIG``
     - read only
     - 3:0 ``BANKS``

Bit 1 of ``STATUS`` is high until the last clear of the sweep has been
written. It is never read as 1 over APB, because slice register accesses are
refused until every slice has returned its initial credits. ``UPDATES`` and
``MERGES`` lag the events that they count by up to 3 cycles. A clearing write
sets the counter to 0, and an increment due in the same cycle is lost.

Bank behaviour
--------------

Each bank behaves as a block RAM with the read-new rule of the Clash
``Clash.Explicit.Prelude`` block RAM (section "Block RAM read/write conflict
resolution", ``readNew``): an update that reads a word in the cycle after, or
two cycles after, an update of the same word sees that update's result. Every
update is added exactly once, whatever the distance between updates of one
bucket. A drain of a bucket returns its value with every update that issued in
that bank before the drain, and leaves later ones in the bucket.

Record stream
-------------

A word is transferred at each rising edge of ``clk`` where ``rec_valid`` and
``rec_ready`` are both high. Once ``rec_valid`` is high it stays high, and
``rec_data`` holds, until the word is taken. Only a core reset drops a word.
After a core reset ``rec_valid`` stays low until ``CTRL.STREAM_EN`` is set.
The host must discard any partial frame and restart its parser before it sets
``CTRL.STREAM_EN``.

Records are frames of 64-bit words. Frames never interleave.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Drain frame
     - Timestamp frame
   * - header
     - 63:60
     - type 1
     - type 2
   * -
     - 59:52
     - length 16
     - length 2
   * -
     - 51:16
     - 0
     - 0
   * -
     - 15:0
     - first bucket index
     - 0
   * - payload 1
     -
     - bucket word of the first bucket
     - timestamp in bits 47:0, bits 63:48 zero
   * - payload 2
     -
     - bucket word of the next bucket
     - cycle sum in bits 47:0, bits 63:48 zero
   * - payload 3 to 16
     -
     - bucket words in bucket order
     -

Drain
-----

Writing 1 to ``DRAIN.START`` while no drain runs starts a drain and clear of
every bucket in bucket order, in frames of 16 buckets. A start while a drain
runs is ignored. ``DRAIN_BUSY`` is high from the start until the request for
the last bucket has been sent. Words of the last frame can still be on their
way to the record stream after it falls. A frame's header is written only when
the record FIFO has room for the whole frame, counting words still in flight.
The drain then reads and clears one bucket a cycle. A timestamp record waiting
at the end of a frame goes into the stream before the next drain frame.
Timestamp frames also wait for room for their three words. The record FIFO
holds 128 words.

APB
---

Accesses follow the APB protocol with wait states: ``apb_sel`` high and
``apb_enable`` low for the setup cycle, then ``apb_enable`` high until
``apb_ready``. Every register is in the core domain, so an access takes
several ``pclk`` cycles. At the rated clocks, a read of a core register has
``apb_ready`` high at the sixth rising edge of ``pclk`` after its setup edge
(59 to 61 ``clk`` cycles), and a read of a slice register at the seventh (69
to 71), whatever the phase of the two clocks. An access completes with
``apb_slverr`` high and no effect when:

* the core is not ready (in reset, or a clear sweep has not ended),
* a core reset occurs while it is pending,
* the address is unaligned or maps to no register,
* it reads or writes ``MAP_DATA_LO`` or ``MAP_DATA_HI`` while
  ``CTRL.ENABLE`` is 1.

``apb_rdata`` is 0 in every access that ends with ``apb_slverr``. Writes to
read-only bits are ignored without an error, and bits that the table does not
list read 0. The map keeps its contents through a core reset, so a map write
that the core half had already executed when a core reset aborted its access
stays written, although the access ends with ``apb_slverr``. The host repeats
the write.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - ``0x000``
     - ``CTRL``
     - read, write
     - 0 ``ENABLE`` (a write of 1 while it is 1 has no effect); 1
       ``STREAM_EN`` (a write of 1 sets it, only a core reset clears it)
   * - ``0x004``
     - ``STATUS``
     - read, write 1 to clear
     - 0 ``EVENT_OVERFLOW``, 1 ``PROTOCOL_ERROR``, 2 ``INTERVAL_LIMIT``,
       3 ``TIMESTAMP_DROP``, 4 ``WALK_ERROR``, all sticky; 8 ``DRAIN_BUSY``
       (read only)
   * - ``0x008``
     - ``TIMESTAMP_DROPS``
     - read, a write clears
     - 15:0 dropped records, saturating
   * - ``0x00C``
     - ``DRAIN``
     - read, write
     - 0 ``START`` on a write, ``DRAIN_BUSY`` on a read
   * - ``0x010``
     - ``UNATTR_LO``
     - read
     - unattributed cycles 31:0; the read captures bits 47:32 for ``UNATTR_HI``
   * - ``0x014``
     - ``UNATTR_HI``
     - read
     - 15:0 the captured bits 47:32
   * - ``0x018``
     - ``BLOCK_COUNT``
     - read, a write clears
     - blocks walked, 32 bits, wraps
   * - ``0x020``
     - ``MAP_ADDR``
     - read, write
     - 11:0 map index
   * - ``0x024``
     - ``MAP_DATA_LO``
     - read, write
     - a write stages bits 31:0, which stay until the next ``MAP_DATA_LO``
       write; a read returns bits 31:0 of record ``MAP_ADDR``
   * - ``0x028``
     - ``MAP_DATA_HI``
     - read, write
     - a write stores {``apb_wdata[6:0]``, staged bits} to record ``MAP_ADDR``
       and increments ``MAP_ADDR``; a read returns bits 38:32 of record
       ``MAP_ADDR`` and increments ``MAP_ADDR``
   * - ``0x100`` + 16 s + 4 r
     - ``SLICE_REG``
     - as the slice register
     - register r of slice s, bits 31:0 (a write sends bits 15:0)

Resets
------

``rst_n`` and ``presetn`` are independent. Each is synchronized into its own
domain, and every register that is reset has a synchronous reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Effect
   * - ``rst_n``
     - 8 ``clk`` cycles
     - The core is reset, except the bridge's holding registers for read data
       and the error flag, which are loaded only when a newly accepted
       request completes. Queues, the record FIFO and the output register
       are emptied, ``rec_valid`` is low and the trace input is ignored. The
       map keeps its contents. Every register then reads 0, ``MAP_ADDR`` and
       the staged ``MAP_DATA_LO`` bits included, except ``MAP_DATA_LO`` and
       ``MAP_DATA_HI``, which read the map, and the slices' ``CONFIG``, which
       reads ``BANKS``. When the reset ends each slice clears its buckets and
       then returns its credits. Core-ready is low until every slice has
       returned its initial credits. It is set at the 145th ``clk`` edge after
       the first edge that samples ``rst_n`` high, about 146 cycles after
       ``rst_n`` rises, after every reset alike. An access set up 157 or more
       cycles after the rise completes without ``apb_slverr``. A pending APB
       access completes with ``apb_slverr``.
   * - ``presetn``
     - 4 ``pclk`` cycles
     - The APB half is reset: ``apb_ready`` is low from the fourth ``pclk``
       edge after ``presetn`` falls, and no access is taken. A request in
       flight is withdrawn; the core half finishes any access that it has
       started (a withdrawn write can therefore have taken effect), and takes
       no new request until it has seen the request low. After the reset the
       APB half issues no request until it has seen the acknowledge low.

An access that starts while the APB half is still in reset waits in the
access phase until that half leaves reset. A core reset clears
``CTRL.ENABLE``, so trace words are ignored from the reset until the host sets
it again, and the decoder then aligns on the first header byte after that.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - two updates of one bucket at distance 1 to 4 cycles
     - both are added, exactly once each
   * - an update arriving while an entry for its word issues
     - the update allocates a new entry and takes the issuing result by
       forwarding
   * - a drain and updates of the drained bucket
     - updates issued in the bank before the drain are in the drained word,
       later ones stay in the bucket; none is lost or counted twice
   * - the clear sweep and a drain
     - a drain starts only when core-ready is high, after every sweep
   * - a slice register access and a drain request
     - the register access, read or write, goes first; the drain waits a
       cycle
   * - an APB access and a core reset
     - an access whose acknowledge the APB half has not yet taken ends with
       ``apb_slverr``; one whose acknowledge it has taken completes with the
       data and error flag held before the reset
   * - an APB access and an APB reset
     - the access is withdrawn without a response
   * - a timestamp record and a drain frame
     - the record waits for the end of the frame
   * - a full event queue
     - the event is dropped, ``EVENT_OVERFLOW`` is set, and the walk resumes
       at the next sync
   * - a walk error and trace words still being decoded
     - the walker drops the events up to the next sync in the stream, whether
       the decoder had decoded that sync before the error or not, and the walk
       resumes at it
   * - a full timestamp queue
     - the record is dropped and counted
   * - a new timestamp record and a full timestamp queue that releases one in
       the same cycle
     - the new record is kept
   * - a write 1 to clear a sticky ``STATUS`` flag, of the top or of a slice,
       and a new event of that flag in the same cycle
     - the flag stays set
   * - a clearing write to ``TIMESTAMP_DROPS`` and a dropped record in the
       same cycle
     - the counter reads 1
   * - a clearing write to ``BLOCK_COUNT`` and a walked block in the same
       cycle
     - the counter reads 0, and the block is not counted
   * - a full record FIFO
     - drain frames and timestamp frames wait; nothing is lost

ECO revision
------------

The ECO revision has the base's ports, outlines and pins. It differs in the
bank's arithmetic and the slice ``STATUS`` register (ECO A, in every slice)
and in the rule that stalls the walker (ECO B, at the top). Everything not
stated here is as in the base. The derivative's ECO revision makes the same
changes at eight banks on the derivative's ports, outlines and pins, and
where the bank count changes a field, both widths are given.

Saturating count and carry flags
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An update adds its cycles and instruction count to the bucket word as in the
base, with two changes:

* The execution count (bits 23:0) holds at 0xFFFFFF where the sum would carry
  out of bit 23. It stays there until a drain or the clear sweep writes zero.
* The cycle sum (bits 63:24) still wraps. An update whose cycle addition
  carries out of bit 63 sets the carry flag of its bank.

The flag is set by an update that carries, and by nothing else. A drain or a
clear never sets it, and an update that carries in the count alone leaves it
unchanged. Forwarding sees the saturated count, so an update that reads a word
one or two cycles after another one sees the value written, as in the base.
The flag of bank k is set at the edge that writes the update's word, one edge
after its EX edge, and a read of ``STATUS`` that is on the slice pins in cycle
c returns the flags as they are after the edge that ends cycle c + 2. An
update that is on the pins in cycle u and meets no contention is therefore
seen by a read in cycle u + 4 or later. A write of ``STATUS`` that is on the
pins in cycle w clears at the edge that ends cycle w + 1, so it meets the
carry of an uncontended update that was on the pins in cycle w - 5, and the
flag then stays set.

The slice ``STATUS`` register becomes:

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Access
     - Function
   * - 0
     - queue overflow
     - read, write 1 to clear
     - sticky, as in the base
   * - 1
     - clear sweep busy
     - read only
     - as in the base
   * - 7:2 (9:2 at eight banks)
     - carry flags
     - read, write 1 to clear
     - bit 2 + k is the sticky cycle-sum carry flag of bank k (k = 0 to
       ``BANKS`` - 1)
   * - 15:8 (15:10 at eight banks)
     - reserved
     - read 0, writes ignored
     -

A write to ``STATUS`` clears each flag whose bit is 1 in ``reg_wdata`` and
leaves the others. A core reset clears every flag. A write with 0 in a flag's
bit never changes it. The flags' read and clear timing above holds at both
bank counts. At the top, ``SLICE_REG`` reads and writes a slice's ``STATUS``
unchanged, so the eight flags of a derivative slice are read and cleared in
the same bits over APB.

Stall rule
~~~~~~~~~~

In the base, the walker and the front end stall whenever any slice's next
credit count is below 4. In the ECO revision the registered stall is set when
core-ready is low, or when some slice that the next group addresses needs more
credits than its next count. The next group is the group held at the
distributor while stalled, and otherwise the group entering the group register.
A slice's need is the number of the group's slots that go to it (0 to 4). A
slice that the next group does not address never stalls the walker, so a slice
held by drains or same-bank contention slows only the groups that reach it.
Credits are taken and returned as in the base, and a group is never sent
against credits that are already spent.

Where requests meet in the ECO revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - a cycle-sum carry and a write 1 to clear that bank's flag, in the same
       cycle at the flag
     - the flag stays set
   * - a drain of a bucket and an update of that bucket that carries, in the
       same cycle at EX
     - the order of the base holds: an update issued before the drain is in
       the drained word and sets the flag; a drain issued first returns the
       word without it, and the later update adds to zero and carries
       nothing
   * - two updates of one bucket at distance 1 or 2 that both carry in the
       count
     - the count reads 0xFFFFFF after both, and the cycle sum has both added
   * - an update that carries in the count and one that carries in the cycle
       sum, in one combined entry
     - the count holds at 0xFFFFFF, the cycle sum wraps and the flag is set
   * - the group held while stalled and credits returned by its slices
     - the group is presented once every slice it addresses has the credits
       it needs; the other slices' credits do not hold it
   * - a held group whose slice has enough credits while another slice has
       fewer than 4
     - the group is sent; the base would stall
