Specification
=============

The engine turns the probe's trace stream into per-address execution
histograms in ASAP7 at 1.0 GHz. The trace decoder parses packets into events,
the block walker follows the program's basic-block map one block per cycle,
the cycle spreader shares each cycle-count packet's cycles among the
instructions of its interval, and the distributor sends up to four bucket
updates per cycle to four slices. Each slice owns a contiguous quarter of the
buckets and accumulates the updates in read-modify-write bank pipelines. The
host drains the buckets, and receives timestamp correlation records, over a
64-bit record stream. What is seen at the ports and registers is given in the
Interface chapter and is not repeated here.

Levels
------

The design has two levels. The slice (``tre_slice``) is hardened once and
placed four times in the top (``tre_top``). Both are built by the project's
own Yosys and OpenROAD scripts, one per stage with a database checkpoint after
each, driven by make.

.. list-table::
   :header-rows: 1

   * - Level
     - Contents
     - Cells, first estimate
     - Cells, planned (placed instances)
     - Macros
   * - ``tre_slice``
     - pin registers, input queue, bank crossbar, ``BANKS`` bank pipelines,
       drain return and status logic
     - 28,000
     - about 24,300
     - ``BANKS`` x ``fakeregfile_128x64`` (6)
   * - ``tre_top``
     - trace decoder, block walker and map, cycle spreader, distributor and
       credits, drain control, record FIFO, APB bridge
     - 19,000 of its own
     - about 47,600 of its own
     - 2 x ``fakeram7_2048x39``, 1 x ``fakeregfile_128x64``
   * - engine
     - four slices and the top
     - 131,000
     - about 145,000
     - 4 x ``BANKS`` + 3 (27)

The number of banks in a slice is the package parameter ``BANKS``. The plan
used 8, and 6 to 10 is accepted. A bank holds 128 buckets, so ``BANKS`` sets
the bucket count and the macro count. ``BANKS`` is 6.

The first estimate was corrected by the trial synthesis. The top's own logic
came out at 42,069 cells, 2.2 times its estimate, because the decoder is
pipelined for the clock and the event, value and timestamp queues are built
of flip-flops. The slice synthesized to 21,305 cells at 6 banks. Six banks is
the setting that brings the engine nearest 131,000 placed instances (run
record "Trial synthesis and the choice of BANKS"). The planned sizes above are
the routed databases' cells without taps, fill, SRAMs and slices
(scripts/cell_count.tcl): the slice 24,343 in run 013 and the repaired top
48,285 in run 015, and they are the sizes that the ECO limits count from. The
size ceilings in the sign-off limits (56,000 cells for the slice and 38,000
for the top, each allowed 1.5 times at synthesis) are twice each level's first
estimate, and both levels synthesize well inside them.

.. list-table::
   :header-rows: 1

   * - ``BANKS``
     - Buckets (4 x ``BANKS`` x 128)
     - Bank SRAMs (4 x ``BANKS``)
     - Macros in the engine
   * - 6
     - 3,072
     - 24
     - 27
   * - 8
     - 4,096
     - 32
     - 35
   * - 10
     - 5,120
     - 40
     - 43

Synthesis uses Kogge-Stone adders, keeps the state encodings as written and
maps with an ABC ``&nf`` script. At ``BANKS`` = 8 this gave the slice 25,697
cells, +86.6 ps of setup slack and 17.6% SLVT, against 31,151 cells, +49.2 ps
and 28.4% with the default script.

Top units
---------

Trace decoder
~~~~~~~~~~~~~

The decoder takes one 64-bit word a cycle with its byte valids and has no
backpressure. Packets are byte-oriented, 1 to 8 bytes long, and can cross a
word boundary and any number of idle cycles. The packet formats, the release
rule for branch events and the three decoder states are given in the Interface
chapter (sections "Trace input" and "Decoding").

The decoder is pipelined in the following steps:

#. The valid bytes of the word are compacted.
#. Every byte slot is framed, starting from the packet left open at the
   start of the word.
#. Values are assembled, and the first half of admission is computed for each
   of nine start states. A start state combines the decoder state (discard,
   run, or run with a pending branch event) with the room in the value queue
   (0, 1, or at least 2 values).
#. The second half of admission is computed for each start state, with the
   number of events ahead of each of its marked events (at most two, because
   the value room is tracked only as 0, 1 or at least 2).
#. Admission works out, for every start state at once, whether the event
   room runs out and how many marked events fit, and only then picks the
   start state that the previous word left. This is the only loop across
   words. Room counts are one-hot, so the loop holds no adder.
#. Values go to the value queue or to the unattributed-cycles register.

The 48-bit running sum is split into a 20-bit low part, as wide as one value,
and a 28-bit high part, with a 2-bit registered carry. The low part adds both
values of a word in one three-input add. The unattributed-cycles register is
split into two 24-bit halves with a registered carry.

Decoded branch events enter an event queue of 32 entries, the walker's head
register among them, which accepts 8 a cycle, every event that one word can
hold. The values of
cycle-count packets follow on a value queue of 16 entries with three write
lanes, because one word can complete one value and cut short two more. A
value is reserved when its marked event is admitted, and a cycle count that is
cut short owes the value 0. A branch event is held back until the next atom,
target, sync or cycle-count header has been decoded, because only that header
tells whether the event ends an interval.

The decoder is not told of walk errors, because the walker drops the events
up to the next sync itself.

The decoder pairs each timestamp with the running sum as a correlation
record. The sum counts every cycle-count packet completed in earlier words,
which is every packet ahead of the timestamp, because a timestamp is 8 bytes
long and no count can complete ahead of it in its last word. Records wait in a
timestamp queue of 4 entries, and the decoder never stalls.

Block walker and map
~~~~~~~~~~~~~~~~~~~~

The map holds 4,096 block records of 39 bits in two ``fakeram7_2048x39``, and
bit 11 of the block index selects the macro. A record gives the kind, the
length, the offset of the first instruction in its first bucket, the first
bucket and the taken-target index (Interface, section "Block map"). A bucket
covers 16 instruction slots, so a block of up to 64 instructions touches at
most four buckets.

Each cycle the walker reads record i and presents the next index (the target,
i + 1, or a target event's index) to the map address pins in the same cycle.
This loop runs from the map's clock-to-output through the select to the
address setup, and it is fixed by the architecture. The stall and the head of
the event queue are registered, so only the record fields and the select lie
in the loop. The walking rules are given in the Interface chapter (section
"Walking").

The walker admits a block only while the interval buffer and the result queue
each have at least 3 free entries, counting the blocks still on their way.
When the front end is idle, a trace word gives its first update group 24
cycles after it is taken.

The walker's clock gate is open while the walker is not stalled and during a
core reset. A disable that arrives while the walker is stalled reaches it at
its next clock edge, and the walker takes no event until then.

An APB map read returns its data 3 cycles after the request, and a map write
completes without waiting.

Cycle spreader
~~~~~~~~~~~~~~

For an interval of C cycles and N instructions the spreader computes
q = C / N and r = C mod N in a non-restoring divider of 10 stages with 2
quotient bits each. It accepts one interval a cycle, so back-to-back
one-block intervals keep one block a cycle. Blocks wait in the interval
buffer until their interval closes and the divider returns, and the results
then pass through a result queue of 16 entries. Each bucket a block touches
gives one update with the count and cycles of the Interface chapter (section
"Intervals and shares"). The shares of an interval add up to C exactly, and no
share exceeds the 20 bits of one packet.

The longest interval handled exactly is 32 blocks. The probe's cycle-count
threshold is set to stay within it. Cycles that no block can take go to the
48-bit unattributed-cycles register, so the histogram cycles and that register
together hold every packet's cycles.

The spreader is cleared only by a core reset. A disable takes the blocks of
the open interval out of the interval buffer, and the spreader goes on issuing
the intervals closed before it (Interface, section "Block map").

Distributor and credits
~~~~~~~~~~~~~~~~~~~~~~~

A block's updates form a group in slots 0 to 3, and slot j goes to lane j of
the slice that owns its bucket. Consecutive buckets go to consecutive banks of
one slice, so the lanes of one slice in one cycle always name different banks.
Each update carries bank, word, cycle share (20 bits) and instruction count
(5 bits). Lane registers are zeroed in every cycle that carries no update, so
unused lanes do not toggle.

The top keeps one credit counter per slice, reset to 0. Credits are taken at
the edge that loads a group into the lane registers. From there to the slice
queue nothing stalls, so a group that has taken credits always arrives. The
slice returns credits on ``credit_return`` and the top registers them before
they reach the counter. The walker and everything between it and the lane
registers stall together, by one registered stall signal, when any slice has
fewer than four credits. The stall register is loaded from the counters' next
values (count minus credits taken plus credits returned), so no group is sent
against credits already spent. It resets asserted and stays asserted until
core-ready. The stall fans out across the whole front end, and registering it
gives that fan-out a full cycle.

Core-ready rises when every slice's counter has reached 32 after a core
reset, so every sweep has ended and every initial credit is home. Its timing
after ``rst_n`` is given in the Interface chapter (section "Resets").

Drain control and record FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write to ``DRAIN.START`` starts a drain and clear of every bucket in bucket
order, in frames of 16 buckets. The drain controller has one issue slot a
cycle, shared by record FIFO writes and slice register requests. A slice
register access, read or write, takes the slot first, and the drain waits.
Each slot enters a return line of ``RSP_LATENCY`` + 1 stages, so FIFO writes
leave in issue order whether their word comes from a slice response or from
the controller itself.

Room in the record FIFO is reserved when a frame's header issues (17 words for
a drain frame, 3 for a timestamp frame) and freed when a word moves into the
output register. A frame starts only when its whole reservation fits. At a
frame boundary a waiting timestamp frame goes before the next drain frame, and
one timestamp frame is in flight at a time, so the timestamp queue sends at
most one record every 8 ``clk`` cycles.

Each drain request reads one bucket and writes zero through its bank
pipeline, so forwarding orders it against updates in flight and every update
is counted exactly once, either in the drained word or in the bucket.

The record FIFO is a ``fakeregfile_128x64``. While the output register cannot
take a word, the FIFO reads its head again every cycle, so the macro's read
data always holds the head. The output register is a two-entry skid buffer
next to the ``rec_*`` pins, so ``rec_ready`` loads only its flops.

APB bridge
~~~~~~~~~~

The APB half runs on ``pclk`` and the core half on ``clk``. The APB half
loads the address, write data and direction into its holding register in the
first cycle of the access phase and raises the request one ``pclk`` period
later. They stay held until the acknowledge has been seen. The core half takes
a request only after it has seen the request low, so a request left high
across either reset is never taken twice. It raises the acknowledge one
``clk`` cycle after its read-data and error holding registers are loaded, and
holds them until the request falls. The APB half raises ``apb_ready`` on the
acknowledge. An access whose request falls while the core half runs it was
withdrawn by an APB reset, and the core half finishes it without an
acknowledge.

The core registers hold control, sticky status, map access, drain control and
each slice's registers, which are reached through the slice register port. A
synchronized core-ready flag tells the APB half whether the core can take a
request. While it is low, an access to a core register completes with
``apb_slverr`` and raises no request.

Slice units
-----------

Every slice input is captured by a register at the pins and every output
comes from one. Lane entries go into a 32-entry input queue, built as four
8-deep queues with rotating pointers, so four writes and four reads a cycle
need no wide multiplexers. Head registers mirror the oldest entry of each
queue, so the crossbar starts from flops. A group that does not fit in the
queue is dropped whole, which can only happen when credits were overdrawn.

The bank crossbar takes the longest run of head entries that name different
banks whose combining buffers can accept, up to four a cycle, and registers
each one beside its bank. Whether a buffer can accept comes from a registered
free count that assumes an allocation, so the accept decision does not wait
for the merge result.

Each bank pipeline has a ``fakeregfile_128x64``, a four-entry combining buffer
and forwarding of results in flight. The combining buffer adds an update into
a waiting entry for the same word and otherwise allocates one. An entry that
issues at an edge is no merge candidate at that edge, so an update for its
word allocates a new entry and picks up the issuing result by forwarding.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Action
   * - 1
     - IN
     - lane registers at the slice pins
   * - 2
     - Q
     - input queue write
   * - 3
     - XB
     - bank crossbar, registered beside each bank
   * - 4
     - CB
     - merge into or allocate in the combining buffer
   * - 5
     - RD
     - a drain request, a clear of the sweep or the oldest entry, in that
       order of priority, issues its SRAM read, and the forward selects are
       computed by comparing its word with EX and WB
   * - 6
     - EX
     - forward select (SRAM data, EX result, WB data), then the 40-bit and
       24-bit adds, in one cycle
   * - 7
     - WB
     - SRAM write of the result

Slice input to SRAM write takes 7 cycles without contention, which is the
most the architecture allows. The macro's data for a read and a write of one
address at the same edge is not relied on. The EX result covers an update one
cycle behind and the WB register covers one two cycles behind, so the bank
behaves as a block RAM with the read-new rule of the Interface chapter
(section "Bank behaviour").

For a drain or clear, EX and WB hold zero, which is the value written, and
the drained value leaves through its own register. Forwarding therefore only
ever sees values that are written. The base design wraps both sums.

The response bus carries drained words and register read data. A request on
the slice pins in cycle c has its response there in cycle
c + ``RSP_LATENCY``, with ``RSP_LATENCY`` = 4. Register reads are delayed to
match the drain path.

After its reset each slice clears its buckets in 128 cycles, all banks at
once. Each bank issues one clear a cycle through RD. The slice keeps an
owed-credit count. The 32 initial credits are added to it when the last clear
has been written, and every entry that leaves the queue is added as it
leaves. Each cycle ``credit_return`` is the smaller of 4 and the owed count,
which is then reduced by it. One count is needed because the first groups can
leave the queue while the initial return is still running. The first credit
leaves 132 edges after the slice samples ``rst_n`` high, and the 32 initial
credits take 8 edges.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Use
     - Ports
   * - bank SRAMs (4 x ``BANKS``, 24)
     - ``fakeregfile_128x64``
     - bucket words
     - read (RD), write (WB)
   * - map SRAMs (2)
     - ``fakeram7_2048x39``
     - block records
     - one port, read by the walker each cycle, written over APB while
       ``CTRL.ENABLE`` is 0
   * - record FIFO (1)
     - ``fakeregfile_128x64``
     - record frames
     - write (producers), read (output register)

The macros have typical-only timing views (0.7 V, 25 C). They are given a 10%
derate, and every figure that rests on them is an estimate. The shipped
``fakeregfile_128x64`` simulation model has ports that differ from its
Liberty and LEF, and both shipped models OR each write into the old word. The
project therefore writes its own model of each macro from its Liberty and LEF.
In these models ``wen_in`` and ``ren_in`` are active high, a ``wmask`` bit of 1
writes its data bit, and a read and a write of one address at the same edge
return unknown data, so a design that used such data would fail in
simulation. Both macros register the read address, so read data appears one
cycle after the read edge.

Clocks and crossings
--------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Setup uncertainty
     - Domain
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - 30 ps
     - everything except the APB half of the bridge
   * - ``pclk``
     - 10 ns
     - 10 ns
     - 300 ps
     - APB half of the bridge

Hold uncertainty is 8 ps for both. Setup is met at the slow corner (SS,
0.63 V, 100 C) with on-chip variation, and hold at the slow and fast corners.
Slices have ``clk`` only. The two clocks are asynchronous in both modes, and
every path between them is one of the following crossings.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Direction
     - Method
   * - bridge request
     - ``pclk`` to ``clk``
     - two-stage synchronizer, four-phase handshake
   * - bridge acknowledge
     - ``clk`` to ``pclk``
     - two-stage synchronizer
   * - address, write data, direction
     - ``pclk`` to ``clk``
     - held from before the request rises until the acknowledge is seen
   * - read data and error flag
     - ``clk`` to ``pclk``
     - held from before the acknowledge rises until the request falls
   * - core-ready
     - ``clk`` to ``pclk``
     - two-stage synchronizer
   * - ``rst_n``, ``presetn``
     - input to own domain
     - two-stage synchronizer

The held buses are not synchronized. They are sampled only while the
handshake keeps them stable, and the sign-off crossing check must see them as
such.

Resets
------

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are
asynchronous inputs of the top, and each is synchronized into its own domain.
Every register that is reset has a synchronous reset, because no ASAP7 scan
flop has an asynchronous one. The synchronized core reset is distributed by a
registered tree, and the slice receives it on its own ``rst_n`` as a
synchronous input that it captures in its pin register. Every clock gate's
enable includes the synchronized reset of its domain, so gated flops see the
reset edges. In the bridge every register has a reset, data registers
included, except the synchronizers' flops and the core half's read-data and
error holding registers.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset empties every queue, the record FIFO and the output register,
holds ``rec_valid`` low and ignores the trace input. The map keeps its
contents. When the reset ends each slice runs its 128-cycle clear sweep and
then returns its 32 initial credits, so no update can enter a bank that is
still being cleared. Core-ready rises only when the core is out of reset and
every sweep has ended. A pending APB access completes with ``apb_slverr``,
unless the APB half has already taken its acknowledge, in which case it
completes with the value read before the reset. The APB half is not reset and
keeps its state.

APB reset alone
~~~~~~~~~~~~~~~

An APB reset returns the APB half to idle with ``apb_ready`` low, and no
access is taken until it ends. A request in flight is withdrawn. The core
half is not reset. It finishes any access it has started and takes no new
request until it has seen the request low. After the reset the APB half
raises no request until it has seen the acknowledge low. Both halves restart
the handshake from what they see, so a reset of either half at any point of a
transfer leaves the handshake consistent.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

A reset pulse keeps its length through a chain of registers, so its minimum
length does not depend on the depth of the reset tree. It is set by the cycle
that the synchronizer can lose at the ends of an asynchronous pulse, by the
difference in reset arrival between registers that pass values to each other,
and by one edge at which every such pair is in reset together. That common
edge replaces a value registered before the reset (``credit_return``,
``rsp_valid``, ``upd_valid``) by its reset value before the receiving register
leaves reset, so no stale credit or update is counted.

.. list-table::
   :header-rows: 1

   * - Contribution
     - ``rst_n`` (``clk`` cycles)
     - ``presetn`` (``pclk`` cycles)
   * - synchronizer, either end taken one edge late
     - 1
     - 1
   * - slice pin register, slice registers one edge behind the top's
     - 1
     -
   * - common edge with every register in reset
     - 1
     - 1
   * - reset distribution, difference in depth between leaves (top and
       slice) at most
     - 4
     - 1
   * - margin
     - 1
     - 1
   * - minimum low time
     - 8
     - 4

The core reset tree must therefore keep its leaves, the slice's own included,
within four register stages of each other beyond the slice pin register. The
slice adds one stage after its pin register, in each unit and in each bank
pipeline. The APB half's leaves must be within one stage of each other.

The clear sweep and the credit return follow the reset and need no length of
it. They also make a short core reset visible to the ``pclk`` side. The
APB half sees a level on core-ready at most three ``pclk`` periods after it
changes (two synchronizer stages and one period for the asynchronous sample),
which is 30 ns. Core-ready stays low for the reset and at least the
128-cycle sweep after it, which is 128 ns in ``func`` and 1,280 ns in
``shift``, where both clocks run at 100 MHz. A core reset of the minimum
length can therefore never fall between two samples of the APB half, and a
pending access always sees core-ready low.

The runs that hold each reset at exactly this length are listed in the
Verification chapter.

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``clk``
     - ``pclk``
   * - ``func``
     - 0
     - 1.0 GHz
     - 100 MHz
   * - ``shift``
     - 1
     - 100 MHz
     - 100 MHz

Every flip-flop is a scan flip-flop. Synthesis maps to ``DFFHQNx1`` to
``DFFHQNx3``, and the floorplan stage swaps them for ``SDFHx1`` to
``SDFHx3``. These have an inverting output, so the chains invert from flop to
flop and the scan shift simulation must expect the polarity at each
``scan_out``. Each chain stays within one clock domain. A slice has 8 chains.
In the top, chains 0 to 7 run through S0 and then S1, chains 8 to 15 through
S2 and then S3, chains 16 to 18 through the top's ``clk`` registers and chain
19 through its ``pclk`` registers, which gives 20 chain ports.

Chains are stitched after global placement, by location. The slice is cut
into 8 strips of equal length, one chain each, and a chain runs up one half of
its strip and down the other, so both of its ends lie at the pin edge. Every
``scan_out`` is driven through its own ``BUFx2``. A synchronizer's first stage
is always followed directly by its second, so no chain ends on a first stage,
which samples an asynchronous signal and would then drive a ``scan_out`` port
directly. The flow writes each level's chains to ``scan_chains.txt`` in its
build folder, as a line ``chain N LENGTH`` for each chain followed by its flops
from ``scan_in`` to ``scan_out``. At ``BANKS`` = 6 a slice has 4,050 scan
flops, 12 of them spares, in chains of 506 or 507.

Every bank pipeline and the walker have an integrated clock gate (``ICGx1``)
whose test enable is ``scan_en``, so every gated clock runs during shift. The
walker's gate also clocks the spreader, the divider and the group register.
Clock gates, synchronizers and SRAMs are instantiated only inside wrapper
modules.

Error and reset decisions
-------------------------

The second set of review cases (Design review, rows R2-1 to R2-6) led to the
following decisions. The Interface chapter carries their visible behaviour.

.. list-table::
   :header-rows: 1

   * - Case
     - Decision
   * - R2-1
     - After an event-queue overflow, cycle values decoded while events are
       discarded go to the unattributed-cycles register. The recovering sync
       closes the open interval with zero cycles and takes no value for it.
   * - R2-2
     - Header bytes have bit 7 set and payload bytes bit 7 clear. After a core
       reset the decoder drops bytes until a header, and then events until
       the first sync.
   * - R2-3
     - The top's credit counters reset to 0. The slice returns exactly 32
       initial credits, four a cycle, after its clear sweep.
   * - R2-4
     - A marked sync closes the interval of the blocks walked before it,
       before the walk restarts. When no block was walked, its value goes to
       the unattributed-cycles register.
   * - R2-5
     - After a core reset ``rec_valid`` stays low until the host sets
       ``CTRL.STREAM_EN``. The host discards any partial frame before it sets
       it.
   * - R2-6
     - The core half's read-data holding register is left out of the core
       reset. It is loaded only when a newly accepted request completes, so
       an access whose acknowledge the APB half has already taken returns the
       value read before the reset.

The results and decisions of the model checks are given in the Models
chapter.

Floorplan
---------

The top outline is an L whose northeast quarter is the notch, reserved for the
capture-buffer DDR controller. The elbow (southwest quarter) holds the top's
own logic and touches the west edge, where the trace input enters, and the
south edge, where the record stream and APB leave. The notch edges carry no
pins and no top metal enters the notch.

.. list-table::
   :header-rows: 1

   * - Quarter
     - Contents
     - Orientation
   * - northwest
     - S0 (west) and S1 (east), band below them
     - R0, pins down toward the elbow
   * - southwest (elbow)
     - decoder, walker and map, spreader, distributor, drain control, record
       FIFO, APB bridge
     -
   * - southeast
     - S2 (west) and S3 (east), strip above them
     - MX, pins up toward the strip
   * - northeast
     - notch
     -

The distributor sits at the notch's inner corner. Its buses go north through
the band to S0 and S1, and east along the strip to S2 and S3. M7 is vertical
and M8 carries power, so top signals cannot cross a slice horizontally and
every bus to S2 and S3 runs in the strip. Channels between slices are 12 um.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - slice
     - 80 x 137.7 um
   * - channel between slices
     - 11.97 um
   * - band below S0 and S1
     - 25.92 um (y = 168.48 to 194.40 um)
   * - strip above S2 and S3
     - 26.46 um (y = 142.02 to 168.48 um)
   * - L bounding box
     - 362.88 x 336.96 um
   * - notch
     - 181.44 x 168.48 um, from (181.44, 168.48) to the northeast corner

These outlines were fixed at RTL freeze and are not changed by later work.
In the elbow the data flows east. The
decoder lies at the west edge. The two map SRAMs stand as a mirrored pair with
their pin edges facing each other and the walker between them, and the target
field of the record is placed on the read pins nearest the address pins. The
spreader lies east of the map and the distributor at the inner corner. The
record FIFO and the APB bridge lie toward the south edge.

Slice floorplan
~~~~~~~~~~~~~~~

The slice core lies 1.08 um inside its outline. The bank SRAMs stand in two
columns of three along the west and east core edges, with their pin edges
facing the middle. Banks 0 to 2 form the west column, mirrored (MY), from
bottom to top, and banks 3 to 5 the east column (R0). Both stacks abut the
north core edge, which leaves a band of about 34 um along the south pin edge
for the input registers, queue, crossbar, drain return and status logic. Each
bank pipeline sits beside its SRAM's pins, and the lanes run up the middle.

Each SRAM has a halo of 2.16 um on its pin side and 1.08 um above and below,
covered by a hard placement blockage. Rows shorter than 14 um are removed.
``TAPCELL_ASAP7_75t_R`` cells stand every 25 um in each row and also serve as
end caps.

All 267 signal pins lie on the south edge on M5, 0.24 um apart and at least
2 um from the corners, in this order from west to east.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
   * - register port
     - ``reg_sel``, ``reg_write``, ``reg_addr``, ``reg_wdata``
   * - drain request
     - ``drain_req``, ``drain_bank``, ``drain_word``
   * - lanes 0 and 1
     - ``upd_*`` of lanes 0 and 1
   * - clock, reset, shift enable
     - ``clk``, ``rst_n``, ``scan_en``
   * - lanes 2 and 3
     - ``upd_*`` of lanes 2 and 3
   * - credits
     - ``credit_return``
   * - response
     - ``rsp_valid``, ``rsp_data``

Each ``scan_in`` and ``scan_out`` pair lies at the foot of its chain's strip.

Clock structure
---------------

The top's ``clk`` tree is rooted near the notch's inner corner, where the four
slice clock pins lie within about 140 um of the root. It delivers ``clk`` to
each slice pin earlier than to the top's own flops by the slice's insertion
delay, so the mean clock arrival at the slice's registers lines up with the
top's. SRAM clock pins hang on the register tree and are balanced with the
flops. Port registers at each level lie within 50 ps of that level's mean
clock arrival. Flat timing across both levels is run by the project's own
script.

In a slice, each SRAM is clocked through two buffers of its own: a tap buffer
at a tree net some levels above the nearest leaf, and a buffer beside the
SRAM's pins. The tap wires run up to about 140 um, and the tap buffers start
together at their driver, so each tap wire takes the non-default rule of the
tree net that feeds it (twice the spacing). Without it two taps of the
derivative ran on adjacent M5 tracks for 66 um, and the coupling made bank
6's SRAM clock about 15 ps late at FF (run 012).

Power structure
---------------

.. list-table::
   :header-rows: 1

   * - Level
     - Rails
     - Straps
     - Pins
   * - slice
     - M1, M2 (0.018 um at 0.54 um pitch)
     - M5 (0.12 um at 5.4 um pitch, 2.7 um pitch over the SRAMs to reach
       their M4 supply pins), M6 (0.288 um at 5.4 um pitch)
     - M6
   * - top
     - M1, M2
     - M5 and M6 in the top's own area, M7 everywhere (0.544 um at 10.8 um
       pitch, joining the slice M6 pins), M8 (1.6 um at 7.2 um pitch) and
       M9 (1.6 um at 10.8 um pitch)
     - M9

No top metal enters the notch. Static IR drop is at most 3.0% per rail for
the two levels together, because their drops add. It is shared as 1.0% in a
slice and 2.0% in the top. The IR-drop analysis uses 2.0 mW for each 128x64
macro and 4.0 mW for each 2048x39 macro, which is 12 mW of macro power in a
slice and 10 mW in the top at ``BANKS`` = 6.

Signals use M1 to M6 in a slice and M1 to M7 in the top. SLVT cells are at
most 35% of the cells of each level.

Sizes and margins
-----------------

Buckets
~~~~~~~

A bank holds 128 bucket words, so the engine has 4 x ``BANKS`` x 128 buckets,
3,072 at ``BANKS`` = 6. Each bucket covers 16 instruction slots.

Slice area
~~~~~~~~~~

The slice starts at 46% utilization, counting the SRAMs. At ``BANKS`` = 6 the
synthesized cells take 2,883 um2, and the swap to scan flops at the floorplan
brings them to 3,175 um2. A ``fakeregfile_128x64`` is 8.36 x 33.6 um, so the
six bank SRAMs take 6 x 8.36 x 33.6 = 1,685 um2. The core area is then

(3,175 + 1,685) / 0.46 = 10,566 um2.

The outline is 80 um wide. With the 1.08 um margin on both sides and whole
placement sites, the core is 77.814 um wide, so it needs
10,566 / 77.814 = 135.8 um of height. Rounded to an even number of 0.27 um
rows this is 135.54 um, and the slice is 80 x 137.7 um. Its starting
utilization is

(3,175 + 1,685) / (77.814 x 135.54) = 46.1%.

The two SRAM columns need 3 x 33.6 = 100.8 um of height and 2 x 8.36 = 16.7 um
of width.

The plan sized the slice by the same rule at ``BANKS`` = 8 from an estimate of
4,000 um2 of cells and 8 x 8.36 x 33.6 = 2,247 um2 of SRAM, which gave
(4,000 + 2,247) / 0.46 = 13,581 um2 and an outline of 80 x 170 um. That
replaced an outline of 80 x 180 um, which would have started at 43.4%
(Design review, DR-12).

Strip width
~~~~~~~~~~~

The strip carries every net between the elbow and S2 and S3. Each of them has
218 signal nets of its own besides its scan chains. S2's chain outputs
continue into S3 inside the strip, so only S2's 8 chain inputs and S3's 8
chain outputs reach the elbow. The 32 nets that both slices share
(``rst_n``, ``scan_en``, ``reg_write``, ``reg_addr``, ``reg_wdata``,
``drain_bank``, ``drain_word``) are routed once, and each slice has its own
``clk``. That is 2 x 218 + 16 + 32 + 2 = 486 nets, about 480. The slice's
ports do not depend on ``BANKS``.

The strip runs east, so it uses the horizontal layers M4 and M6 from the
ASAP7 technology LEF. M2 is left to the cells placed in the strip.

.. list-table::
   :header-rows: 1

   * - Layer
     - Pitch
     - Tracks per um of strip height
   * - M4
     - 0.048 um
     - 20.8
   * - M6
     - 0.064 um
     - 15.6 before straps, 12.8 after
   * - total
     -
     - 33.6

The M6 straps are taken as a VDD and VSS pair of 0.288 um straps, 0.096 um
apart, every 4.32 um. With the minimum spacing of 0.040 um each pair blocks
about 12 of the 67.5 M6 tracks in its pitch (18%). At most 60% of the tracks
are used, so the strip needs 486 / 0.6 = 810 tracks, which is
810 / 33.6 = 24.1 um, about 24 um. A different strap pitch in the top's
power grid changes this figure and must be carried back here.

Credit round trip
~~~~~~~~~~~~~~~~~

The credit round trip runs from the edge at which a group takes its credits
to the first edge at which the stall register can count them returned. It
must be at most 7 cycles. At four updates a cycle, 32 credits are
32 / 4 = 8 cycles of traffic, one more than the limit. The updates of the
last 7 cycles hold at most 7 x 4 = 28 credits, so at least 4 remain and the
stall never asserts while the slice keeps up with four updates a cycle.

The round trip is 6 cycles when the credit's entry meets an empty queue and a
free bank.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - T
     - the group is loaded into the lane registers and the counter is
       decremented
   * - T+1
     - slice pin register
   * - T+2
     - queue write, head register loaded
   * - T+3
     - crossbar pop into the XB register, owed count incremented
   * - T+4
     - ``credit_return`` loaded
   * - T+5
     - the top's return register loaded
   * - T+6
     - counter and stall register count the credit
   * - T+7
     - first group that can use it is loaded

Interval buffer
~~~~~~~~~~~~~~~

Blocks of a closed interval stay in the buffer until the divider returns q
and r and the result queue takes them, while the walker adds one block a cycle
to the next interval. The buffer therefore holds the 32 blocks of the longest
interval, one block for each of the 10 divider stages and 9 more for the wait
at the result queue, 51 entries in all.

Combining fields
~~~~~~~~~~~~~~~~

The combined fields hold 23 bits of cycles and 7 bits of instruction count,
enough for every update that can merge into one entry. An entry allocated at
edge a has at most 3 older entries, because the free count keeps the buffer
and the XB register at 4 or fewer. Each later edge issues one entry unless a
drain takes RD, so the entry issues at a + 1 + 3 + D, where D is the number
of drain requests that reach its bank meanwhile. Drains go in bucket order and
reach one bank at most once in ``BANKS`` cycles (at least 6), so D is at most
1 and the entry waits at most 5 edges. It takes at most one merge a cycle and
none at the edge where it issues, which makes at most 4 merges and 5 updates.
Then 5 x (2\ :sup:`20` - 1) cycles fit in 23 bits and 5 x 16 = 80
instructions fit in 7 bits. The clears of the sweep end before the first
credit returns, so they add no wait.

An entry whose top 3 cycle bits or top 2 count bits are all ones is no merge
candidate, and an update for its word allocates a new entry. This guard keeps
the fields from overflowing whatever arrives at the slice pins. It never acts
in traffic that the top can send, where the bound above stays below it. In
the top-level testbench no entry held more than two updates.

Timing budgets
~~~~~~~~~~~~~~

Port budgets count from the mean clock arrival at each level's registers. The
slice budget is 600 ps outside the slice for each input and each output,
which leaves 400 ps inside. The top's port budgets are given in the
Integration chapter.

.. list-table::
   :header-rows: 1

   * - Path
     - Estimate at SS
   * - walker loop: map clock-to-output (218 ps in the Liberty, 240 ps with
       the 10% derate), 110 to 130 um of wire from the read pins to the
       address pins, select, address setup (50 ps), 30 ps uncertainty
     - about 650 ps of 1,000
   * - bank loop: EX register, forward select, 40-bit add, setup,
       uncertainty
     - about 600 ps
   * - bank read path: SRAM clock-to-output, forward select, add
     - about 740 ps
   * - XB stage: queue head, run of distinct banks, 4:1 select, up to 160 um
       to the bank
     - about 700 ps
   * - CB stage: match against four entries, 25-bit merge add, write select
     - about 650 ps
   * - distributor to the farthest slice pin, about 250 um
     - about 150 ps of the top's 600
   * - port registers against the mean clock arrival
     - within 50 ps (5% of the period)

The walker loop and the bank read path rest on the macros' typical-only
views, so they stay estimates after placed timing too.

The placed slice (``func``, SS, ideal clocks) has a worst setup slack of
+63.7 ps and no failing endpoint. The worst path runs in 18 levels from
``lane_valid[0]`` to the queue's ``head_decode[14]`` register. The bank read
path, from the SRAM read through the forward select and the 40-bit add to the
EX register, has +74 ps, an estimate on the macro's typical view. Placement
repairs setup to a 60 ps margin against ideal clocks. Hold is left to the
clock tree stage (-9.8 ps with ideal clocks). In ``shift`` OpenSTA passes no
clock edge through a clock gate whose test enable is held at 1, so the flow's
shift report leaves the slice's 3,138 gated endpoints untimed. The sign-off
timing check times them.

Freeze
------

The RTL of both levels is frozen as it stood at commit 66f796d, its last
change before the first routed runs of the slice and the top. From then on an
RTL change needs a reason from a report, a review finding or a failing test,
and its run record gives that reason. The top's front end has one such
change, at c487c34 (run 013). The outlines are frozen with it: the
slice is 80 x 137.7 um, and the top an L in a 362.88 x 336.96 um bounding box
whose 181.44 x 168.48 um notch starts at (181.44, 168.48).

ECO provision
-------------

ECO A changes the EX stage of every bank and the slice status register. ECO B
changes the stall rule at the top. Each is a script on the routed database,
with placement and the clock tree frozen and at most 1.5% of the level's
instances added or moved, counted on the routed base database without taps
and fill. That is 365 of the slice's 24,343 cells (run 013) and 724 of the
repaired top's 48,285 (run 015). Resized cells are counted and reported
apart.

Spare cells are placed after global placement. Each bank pipeline has 4
``NAND2``, 4 ``NOR2``, 4 ``INV``, 2 ``AO22``, 2 ``OA21`` and 2 ``XOR2`` (all
``dont_touch``) and 2 ``SDFHx1``, placed 6.16 um in front of its SRAM's pin
edge at mid-height. The spare flops are clocked by the ungated ``clk`` and
sit on the scan chains. One ``TIELO`` per bank ties the spare inputs. The
top's spares stand beside the stall logic. New flops join existing clock
leaves and scan chains.

The ECO route keeps the clock tree's wires. They are held as fixed wires while
the router runs, and the router applies no non-default rule of a fixed wire to
new wires beside it. Every shape of a clock net that lies under the tree's
rule is therefore ringed, for the length of the route, by obstructions as wide
as the rule's spacing less the layer's own (18 nm on M2 and M3, 24 nm on M4
and M5, 32 nm on M6 and M7), so that a new wire keeps the rule's spacing from
it. A single obstruction over an M4 or M5 shape and its spacing would be
72 nm wide, and the layer asks 72 nm of spacing beside a shape wider than
24 nm, which would keep new wires 96 nm from the clock wire against the
rule's 48. None is made within 2 um of a clock net's own port pin, where the
ports stand at the pin pitch and the rule cannot hold. Where an attempt
leaves markers, the obstructions within 0.2 um of a marker are taken out,
the nets at the markers are routed again, and the route ends when an attempt
frees no obstruction and leaves no fewer markers. The router keeps the
obstructions that it read at its first attempt, so those taken out still
stand in its later attempts, and markers against them are counted again.
The rest of the obstructions are removed before the database is written;
sign-off's router check reads that database, and the own clock-spacing check
reads every ECO-routed shape, patches included, against the ruled clock
shapes.

Derivative at eight banks
-------------------------

The derivative is the engine at ``BANKS`` = 8, for probes that need the
whole 4,096-bucket histogram. It keeps the base function. Counts and cycle
sums wrap, and the walker stalls when any slice has fewer than four credits.
The spare cells are placed per bank and beside the stall register as in the
base (section "ECO provision"), and the derivative takes ECO A and ECO B in an
ECO revision of its own (section "Derivative's ECO revision").

Sources and builds
~~~~~~~~~~~~~~~~~~

The derivative's RTL is the frozen RTL (section "Freeze") with
``tre_pkg::BANKS`` set to 8 and nothing else changed. Make writes
``build/b8/src/rtl/tre_pkg.sv`` from ``rtl/tre_pkg.sv`` (target ``b8-src``)
and fails unless the ``BANKS`` line is the only one that differs. Every other
source is read from ``rtl/``. The modules keep the names ``tre_slice`` and
``tre_top``, and the top instantiates the slice with no parameter override.
Every target of the derivative is the base target with the prefix ``b8-``
(``make b8-slice-place``, for example), built by the same rules in
``build/b8``.

.. list-table::
   :header-rows: 1

   * - Level
     - Design file
     - Sign-off configuration
     - Limits
   * - ``tre_slice``
     - ``designs/tre_slice_b8.json``
     - ``signoff/tre_slice_b8.toml``
     - ``signoff/tre_slice_b8.limits.toml``
   * - ``tre_top``
     - ``design_b8.json``
     - ``signoff/tre_top_b8.toml``
     - ``signoff/tre_top_b8.limits.toml``

The limits hold the base's bars without the base's outline goal, and each
configuration adds its frozen outline as a goal on ``die_area_um2``. The
testbenches and the reference model are the base's, which take ``BANKS`` from
the package, with derivative/b8_bench.patch applied to a copy in
build/b8/src/tb. The patch adds a slice run of held update pairs
(``+test=merges``), which merge exactly once in every combining entry of
every bank and never when their words differ in one bit, and sizes the top's
same-bucket traffic during a drain by ``BANKS``, since a drain at eight banks
outlasts the base's nine patterns.

What differs
~~~~~~~~~~~~

The ports keep their widths, and the clocks, modes, scan structure, power
grid, port budgets, layers, IR-drop shares (1% in a slice, 2% in the top) and
SLVT bar are the base's. The figures that change are listed below.

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Derivative
   * - ``BANKS``
     - 6
     - 8
   * - buckets
     - 3,072
     - 4,096
   * - slice of bucket b
     - b / 768
     - b / 1,024 (bits 11:10)
   * - bank of bucket b
     - b mod 6
     - b mod 8 (bits 2:0)
   * - word of bucket b
     - (b / 6) mod 128
     - (b / 8) mod 128 (bits 9:3)
   * - slice ``CONFIG`` bits 3:0
     - 6
     - 8
   * - drain frames of 16 buckets
     - 192
     - 256
   * - bank SRAMs in a slice
     - 6
     - 8
   * - macros in the engine
     - 27
     - 35
   * - macro power for IR, slice and top
     - 12 mW and 10 mW
     - 16 mW and 10 mW
   * - scan flops in a slice
     - 4,050, in chains of 506 or 507
     - 4,839, in chains of 604 or 605
   * - slice outline
     - 80 x 137.7 um
     - 80 x 172.26 um
   * - L bounding box
     - 362.88 x 336.96 um
     - 362.88 x 406.08 um

At eight banks a bucket index holds the slice, word and bank side by side, so
the top splits it by bit selection. The scan flops are the 4,823 flops of
the 8-bank synthesis and two spare flops per bank.

Each of the eight bank pipelines sits beside its SRAM. The SRAMs stand in two
columns of four along the west and east core edges with their pin edges
facing the middle, banks 0 to 3 in the west column (MY) and banks 4 to 7 in
the east column (R0), from bottom to top. Both stacks abut the north core
edge. The crossbar picks up to four of eight banks a cycle. Its XB stage and
the free-count loop are the slice paths that grow most from six banks to
eight, because the run of distinct banks and the free counts cover eight
banks and the lanes run further up the taller core.

The top keeps the base's L, with its northeast quarter notched and no pins on
the notch edges. S0 and S1 stand in the northwest quarter and S2 and S3 in
the southeast, and the top's own logic fills the elbow. The band and the strip
are sized from their track counts (section "Strip width"), which do not change
because the slice's ports do not depend on ``BANKS``. Channels between slices
are at most 12 um. The top's tree delivers ``clk`` to each slice pin early by
the slice's insertion delay at the top's edge, as in the base.

Derivative sizes and margins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice starts at 46% utilization counting the SRAMs, and its outline is
derived as the base's (section "Slice area"). The 8-bank trial synthesis gives
25,697 cells with 3,486.6 um2 of cell area. Its report gives 2,200 um2 of
SRAM, the Liberty area of the eight ``fakeregfile_128x64``. The outline is
derived from their LEF size, as for the base, so the bank SRAMs take
8 x 8.36 x 33.6 = 2,247 um2. The swap to scan flops at the floorplan brings
the cells to 3,834.6 um2. The core area is then

(3,834.6 + 2,247) / 0.46 = 13,221 um2.

With the core 77.814 um wide, it needs 13,221 / 77.814 um of height.
Rounded to whole row pairs of 0.54 um this is 170.10 um, and with the
1.08 um margin on each side the slice is 80 x 172.26 um. Its starting
utilization is

(3,834.6 + 2,247) / (77.814 x 170.10) =
45.9%.

The two SRAM columns need 4 x 33.6 = 134.4 um of height, which
leaves about 35 um along the south pin edge at that core height. The outline
of 80 x 170 um in the plan came from an estimate of 4,000 um2 of cells and
starts above 46% (Design review, DV-1).

The slices grow in height only, so the L keeps its width and grows by about
twice the growth of one slice, to 362.88 x 406.08 um (the plan estimated about 363 x 405 um). The
notch is its northeast quarter.

The planned sizes are counted as the base's, as routed cells without taps and
fill (Design review, DV-4). The slice's figure comes from its first routed
database (run 011), the top's from the repaired top (run 015).

.. list-table::
   :header-rows: 1

   * - Level
     - Cells, planned
     - Cells, routed
     - Macros
   * - ``tre_slice``
     - about 28,000
     - 30,732
     - 8 x ``fakeregfile_128x64``
   * - ``tre_top``
     - about 48,000 of its own
     - 47,972
     - 2 x ``fakeram7_2048x39``, 1 x ``fakeregfile_128x64``
   * - engine
     - about 160,000
     - 170,900 (4 x 30,732 + 47,972)
     - 4 x 8 + 3 (35)

Derivative's ECO revision
~~~~~~~~~~~~~~~~~~~~~~~~~

The host software has approved the saturating format and the stall rule is
qualified for the derivative's next stepping, so the derivative takes ECO A in
its four slices and ECO B in its top, on its routed databases and under the
rules of the base's ECOs (section "ECO provision"). The derivative's base
keeps its own configurations. The ECO revision is made by the base's ECO
patches and scripts, which find every object by query and work at any bank
count, so both ECO revisions share them.

.. list-table::
   :header-rows: 1

   * - Level
     - Design file
     - Sign-off configuration
     - Frozen against
     - At most added and moved
   * - ``tre_slice``, ECO A
     - ``designs/tre_slice_b8_eco.json``
     - ``signoff/tre_slice_b8_eco.toml``
     - the routed derivative slice
     - 460 (1.5% of 30,732)
   * - ``tre_top``, ECO B
     - ``design_b8_eco.json``
     - ``signoff/tre_top_b8_eco.toml``
     - the repaired derivative top
     - 719 (1.5% of 47,972)

Both configurations include the derivative's limits unchanged. Make writes
the sources in build/b8/eco/src: rtl/, tb/ and models/ copied, the
derivative's package and benches put in place, then the ECO patches applied
(target ``b8-eco-src``). Every ECO target of the base has a ``b8-`` twin that
builds in build/b8/eco.

ECO A at eight banks gives each of the eight banks its saturating count and
its sticky cycle-sum carry flag. The flags read in the slice ``STATUS``
register at bits 9 to 2 (bit 2 + k for bank k), and a write of 1 at the same
``reg_wdata`` bit clears a flag. The slice's ``reg_wdata`` is 16 bits wide and
its ``rsp_data`` 64, so no port changes. The ECO adds eight pin registers for
``reg_wdata[9:2]`` on the status-write register's clock leaf and chain, and
the carry and flag registers of each bank take its two spare flops. Each
bank's carry register captures the update's valid through a buffer of its
own, because the ungated leaf of the spare flops reaches some banks at FF up
to 48 ps after their gated leaf, one gate from the valid register. ECO B is
the base's and does not depend on the bank count.

The carry register taps the add-and-forward loop as in the base. At SS it is
captured on the ungated leaf ahead of the bank's gated leaf, so it is the
path that the ECO places closest to its limit, and the first ECO placement
reads it first. The plan expected about +20 ps from the derivative's loop,
which starts at +80.8 ps.
