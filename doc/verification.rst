Verification
============

The engine is checked by a self-checking testbench of ``tre_top`` against a
reference model, by the two protocol models of the Models chapter, and by the
project's own simulations and checks of netlists and layouts. The sign-off
command runs the testbench on the RTL and the netlists of each level, with
coverage and mutants.

Testbench
---------

``tb/tre_tb.sv`` drives ``tre_top`` at its ports. Each run writes its own
block map over APB, sends trace words with random byte valids and idle
cycles, and takes the record stream with a random ``rec_ready``. The reference
model sees every trace word that the bench sends. At the end of each phase of
a run the bench reads ``BLOCK_COUNT``, the unattributed cycles, ``STATUS`` and
each slice's ``STATUS`` and ``UPDATES``, drains every bucket, and compares all
of them with the model. Throughout every run it also checks that:

* ``rec_valid`` is never unknown, and stays low after a core reset until
  ``CTRL.STREAM_EN`` is set,
* ``rec_data`` holds while ``rec_ready`` is low,
* every record word belongs to a well-formed frame, drain frames come in
  bucket order, and each timestamp record arrives with its cycle sum or is
  counted in ``TIMESTAMP_DROPS``,
* ``apb_ready`` is low from the end of a minimum APB reset until the next
  access, and no access waits more than 64 ``pclk`` cycles.

Wherever the bench checks ``TIMESTAMP_DROPS``, it also requires
``STATUS.TIMESTAMP_DROP`` to be set exactly when a record has been dropped
since the last clear of the flag or the last core reset. A clear of the flag
leaves earlier drops in ``TIMESTAMP_DROPS``, so the flag and the counter are
compared with their own counts. The bench writes ``STATUS`` only while no
trace word is on its way, so a clear of the flag never meets a drop in the
same cycle (Interface, "Where requests meet"). The check fails on a copy of
the RTL whose flag never sets again after a clear, and on one whose flag sets
only at the second drop after a clear.

After every write of 0 to ``CTRL`` the bench checks that the updates of the
closed intervals have left within the bound of the Interface chapter (section
"Block map"). It counts from the rising ``pclk`` edge at which the write's
access phase ends with ``apb_ready`` high, and from the next falling edge it
reads each slice's ``UPDATES``. Each read must already give the count that the
model reaches once it has followed the clear. At the bench's clocks the write
has taken effect about 37 ``clk`` cycles before that edge, and slice 0's read
is on the slice pins about 35 cycles after it, so the check catches a last
update that leaves the top more than about 20 cycles after the bound. When a
drain is under way at the clear, the walker can stall until the drain leaves
the slice that it holds. The bench then counts from the last word of that
slice's last drain frame and reads 32 + 46 cycles later, which gives the
slice's queue time to empty. The check fails on a copy of the RTL whose
spreader holds the closed intervals for 100 cycles after a clear, with eight
misses in ``+test=disable_spread``
(``slice 0 UPDATES 112 read from 0 cycles after the clear, expected 128``) and
no other failing check.

The bound is reached when the clear meets the last block of an interval of 32
blocks in a walk of such intervals. That interval closes at the clear and
waits 11 edges for the divider and the result queue, while the previous
interval's last 10 blocks issue. Its 32 blocks then issue one a cycle, and the
last group passes 4 registers to the slice pins, 11 + 31 + 4 = 46. No other
case issues later, because the interval buffer never holds more than 32 + 10
blocks. On the RTL, counted outside the bench, the largest value in the
sign-off runs is 40 at both bank counts, and ``+test=disable_stalled`` run
alone reaches 46 at six banks with seeds 6, 9 and 11 (45 at eight).

``clk`` has a period of 1.0 ns. ``pclk`` runs near 10 ns, with its period and
phase set for each run (``+pclk_ps``, ``+pclk_phase_ps``), so the two clocks
slide against each other. ``+seed`` sets the stimulus. ``+test`` names one
test or several separated by commas, which run in turn, each from its own
power-on. Sign-off allows at most twelve runs, so ``+test=late_walk_error``,
``+test=disable_spread`` and ``+test=disable_stalled`` follow other tests in
the same run. A run ends with ``BENCH PASS`` or ``BENCH FAIL``, and it fails
after 20 errors or when one of its tests passes 150,000 cycles (300,000 for
``+test=reset_alone`` and ``+test=reset_minimum``). The sign-off simulation is
two-state, so unknowns after reset are left to the four-state reset simulation
below.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Run
     - What it covers
     - Design review rows
   * - ``+test=workload``
     - One branch event a word over four-bucket blocks on every slice, with
       the walk rate measured over 4,000 cycles. Then a minimum core reset
       with data in every bank, merge bursts into each bank while a drain
       passes it, bursts that fill the input queue, and one block a cycle
       into four banks of each slice in turn.
     - DR-1, DR-4, DR-7, DR-8
   * - ``+test=same_bucket``
     - Updates of one bucket at distances of 1 to 4 cycles, in one-block and
       in longer intervals, then the same traffic while a drain passes the
       bucket.
     - DR-1, DR-2
   * - ``+test=drain_backpressure``
     - Random traffic with timestamps and a drain, a second ``DRAIN.START``
       that must be ignored, and ``rec_ready`` low for 10 us inside the
       drain. At least one timestamp record must be dropped and counted.
     - DR-6
   * - ``+test=reset_alone``
     - The register map (unmapped and unaligned addresses, writes to
       read-only registers). A 2 us core reset in mid-traffic and inside a
       drain frame, with accesses refused during it and the map kept.
       Records held until ``CTRL.STREAM_EN``. An APB reset in mid-access and
       mid-traffic, an access started during it, and an access in the first
       cycle after a minimum APB reset. Twenty core resets with the host
       holding each word of a drain frame (header and words 1 to 16) and of a
       timestamp frame, ``rec_valid`` low until ``CTRL.STREAM_EN``, then whole
       frames and an exact drain.
     - DR-5, R2-5
   * - ``+test=reset_minimum`` (seeds 5 and 9)
     - Six resets of minimum length (core, APB, both) from random states of
       traffic, register writes and drains, each with an access in flight,
       then traffic and a drain against the model. Twenty-one core resets
       while the trace streams on, each ending inside a packet at every
       payload byte of a cycle count, target, sync and timestamp, with payload
       values that would decode as headers if bit 7 were ignored; no byte is
       sent while ``CTRL.ENABLE`` is being set, so the first byte taken is the
       chosen payload byte whatever the cycle, and the model needs no
       tolerance. Histograms, counters and ``STATUS`` are then exact.
     - DR-4, DR-5, R2-2
   * - ``+test=reset_phase_core``
     - A minimum core reset in each ``clk`` cycle of a read, of a slice
       register read and of a write, over one access and 12 cycles more. A
       completed read returns the value from before the reset, and both
       outcomes must occur.
     - DR-5, R2-6
   * - ``+test=reset_phase_apb``
     - A minimum APB reset in each ``clk`` cycle of a read and of a write,
       each followed by an access, then both resets together at every
       second step.
     - DR-5
   * - ``+test=overflow``
     - A marked sync right after reset. An event-queue overflow by 80 atoms
       at eight a cycle, with a cycle count decoded in discard. Behind a
       walker slowed by fall-through blocks, a marked atom that finds the
       value queue full, and plain atoms that fill the event queue while the
       value queue is full. Walk errors (an atom at an indirect block, a
       target at a conditional block). Protocol errors (an unknown header, a
       stray payload byte, a cycle count, target, timestamp and sync each cut
       short, and a cycle count with no event to close cut short in its own
       word). Each case ends with recovery at a sync.
     - DR-13, R2-1, R2-4
   * - ``+test=intervals`` (seeds 7 and 12)
     - Intervals of 32 and 33 blocks. Cycle counts with no branch between,
       three of them 1,048,575. ``CTRL.ENABLE`` cleared and set again with
       stray bytes before the first header, and map access refused while it
       is set. Packets split over words and idle cycles. The timestamp queue
       full while the host is stalled, and ``TIMESTAMP_DROPS`` and
       ``STATUS.TIMESTAMP_DROP`` cleared. Then one record dropped alone, so
       that the flag must set again, the flag cleared alone while the counter
       keeps its count, and one more record dropped alone. A record is
       dropped alone by sending one more record than the stalled stream kept
       the first time. Random traffic with marked syncs.
     - DR-3, DR-9, DR-10, R2-2 (``CTRL.ENABLE`` path), R2-4
   * - ``+test=credits``
     - Four-bucket blocks into one slice at four updates a cycle, right
       after a minimum core reset and throughout a long drain with
       ``rec_ready`` high 40% of the time. Two walks while the drain passes
       one slice: one whose blocks nearly all go to that slice
       (``FIGURE held_blocks_per_cycle``), and one that leaves that slice
       short of credits while most groups go to the other slices
       (``FIGURE contention_blocks_per_cycle``, below).
     - DR-8, R2-3, ECO B
   * - ``+test=late_walk_error`` (after ``+test=overflow``, seed 3)
     - A walk error found long after the decoder has taken the sync that
       follows it. 400 fall-through blocks lead to a loop of seven
       conditional blocks and a jump. A sync to the first block and a target
       at the loop's first conditional block go at cycle 0, and a sync into
       the loop with six taken atoms at cycle 160. ``STATUS.WALK_ERROR`` must
       still be clear at cycle 165. The walker reaches the target near cycle
       400, sets the flag, adds the target's 5,000 cycles to the unattributed
       cycles and restarts at the queued sync, so ``BLOCK_COUNT`` reads 406 at
       cycle 600. Ten taken atoms from cycle 1000 must then be walked, to 416
       blocks, with their 7,000 cycles spread over the ten blocks and 13,000
       cycles in the drained buckets.
     -
   * - ``+test=disable_spread`` (after ``+test=intervals``, seed 12)
     - ``CTRL.ENABLE`` cleared while the spreader issues a closed interval.
       A sync and one taken atom walk 400 fall-through blocks of 64
       instructions, whose intervals close at the 32-block limit with zero
       cycles, and ``CTRL`` is written 0 between 60 and 300 cycles after the
       words, in three starts. After 300 quiet cycles the drained
       instructions must number exactly ``BLOCK_COUNT`` / 32, rounded down,
       times 2,048. Three more starts aim the clear at a chain of syncs to
       the jump block, some marked and some after a walk error, which the
       walker takes without walking a block, and two clear random traffic
       with nonzero cycle counts a few hundred blocks behind the decoder.
       Every start is exact against the model.
     -
   * - ``+test=disable_stalled`` (after ``+test=credits``, seed 11)
     - ``CTRL.ENABLE`` cleared while the slices hold the walker. Three drains
       pass every slice in turn. While a drain passes a slice, walks of
       four-bucket blocks into its banks 0 to 3 leave it short of credits,
       and the walker stalls in about one cycle in ``BANKS``. Each clear is
       aimed into such a walk, either fall-through blocks whose intervals
       close at the 32-block limit or one-block intervals closed by marked
       atoms, where every step that the walker presents closes an interval.
       ``CTRL.ENABLE`` is set again while the drain still holds the slice,
       and the next walk, a sync and its events, is walked behind it. The
       last clear has no traffic behind it. The counters after each drain
       and the buckets of all four drains are exact against the model. There
       are 22 clears at six banks and 31 at eight.
     -

Both runs fail on a copy of the RTL in which a walk error puts the decoder
into the discard state and a clear of ``CTRL.ENABLE`` clears the spreader.
There ``BLOCK_COUNT`` stays at 406, and the drained instructions fall short of
the closed intervals (17,856 after 325 blocks, against 20,480).

The two disable runs divide the disable rule between them.
``+test=disable_spread`` clears with every slice keeping up. It covers the
open interval dropped while it is walked, closed intervals issued whole after
the clear, the clear in a chain of syncs and after a walk error, and the clear
a few hundred blocks behind the decoder. ``+test=disable_stalled`` clears
while the slices hold the walker. There the spreader waits with its closed
intervals through every stall of the disable and issues them as credits
return, the step that the walker presented before a stall is taken before the
drop at the walker's next edge, and ``CTRL.ENABLE`` is set again with a sync
and traffic while the drain still holds the slice. The ports do not show
whether the walker is stalled in the cycle that the clear reaches it. Counted
on the RTL outside the bench, it was in 3 of the 22 clears of the sign-off run
at six banks (2 of them with a closing step pending) and in 4 of 31 at eight
(3), and a run alone with seed 3 at six banks has none.
``+test=disable_stalled`` fails on a copy of the RTL whose walker clock gate
opens for a clear while stalled (``slice 0 UPDATES 620, expected 640``) and on
one whose spreader applies the drop before the step of the same edge
(``slice 1 UPDATES 884, expected 892``).

No run sets ``CTRL.ENABLE`` again before the walker's clear has reached it,
and no stimulus at the ports can. The walker would have to stall from the
write of 0 to the write of 1, which take effect at least 70 cycles apart at
the bench's clocks, and 13 apart with ``pclk`` as fast as ``clk``. A slice
that a drain holds still frees queue entries in most cycles, and no run holds
the walker for more than 2 cycles in a row. A copy of the RTL that does not
keep a clear missed by the stopped clock, and one that does not mask the
walker's room while the clear is pending, pass all twelve runs.

ECO B's gain is shown by the contended-slice walk of ``+test=credits``. A
chain of 65 blocks is walked while the drain passes slice 1: 20 one-bucket
blocks into bank 0 of slice 1, which falls behind because the drain takes one
of its cycles in six, then 7 four-bucket blocks into banks 0 to 3 of slice 1,
which queue behind them, then four-bucket blocks for slices 0, 2 and 3 in
turn. After the seventh four-bucket block slice 1 has fewer than four credits
but enough for that block. The base then stalls every group until slice 1 is
back at four credits, and the ECO revision stalls none, because the groups
that follow do not address slice 1. The ECO bench fails the case below one
block a cycle, and that check fails when the ECO bench is run against the
base RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO revision
   * - ``contention_blocks_per_cycle``
     - 0.9719 (554 blocks in 570 cycles)
     - 1.0000 (570 blocks in 570 cycles)
   * - ``held_blocks_per_cycle``
     - 0.9474
     - 0.9544

The figures are from ``signoff run --only lock,design,bench`` on each
revision's top configuration, and seeds 1 to 12 give the same two contention
figures. The gain is small, about two cycles for each pass of the chain,
because a slice that is short for longer sets the rate through its banks in
both revisions. The margin of the ECO check is thin: the last four-bucket
block found 5 or 6 credits, so a change to the chain or to the drain's timing
can make the case stall under the ECO rule as well.

The held-slice walk checks a bound, not a gain. Its slice is the only one
short of credits and 15 of every 16 groups address it, so both rules wait on
that slice, and once its queue is full both walk at its bank 0's rate, which
is the bound ``held_bound()`` of the ECO bench, (``BANKS`` - 1) / ``BANKS`` x
16 / 15. The base rule differs only by the three credits that it holds back,
worth 3 or 4 blocks once in each window however long the window is. The base
passes the bound too (0.9474 against 0.8889 at six banks), so only the
contended-slice walk tells the two rules apart, at both bank counts.

At commit 9561c72 the twelve runs, with the seeds and clock settings of the
top's sign-off configuration, pass in Verilator 5.046. In ``+test=workload``
the walker takes 4,070 blocks in 4,070 cycles, one block a cycle.

Reference model
---------------

The reference model (``tb/tre_ref.sv``) is written from the Interface chapter
and has no timing. It decodes the trace byte by byte through the three decoder
states, walks the map, spreads each interval's cycles, and keeps the bucket
sums and counts, ``BLOCK_COUNT``, the unattributed cycles, the sticky flags,
each slice's update count and the timestamp records with their cycle sums.
The bench compares totals once the traffic has settled, never cycle by cycle.
A walk error leaves the model's decoder running, and the walker alone drops
events up to the next sync, however far it lags the decoder. A clear of
``CTRL.ENABLE`` drops the open interval and empties the decoder, its queues
and the walker, while every interval closed before it stays whole.

Where the Interface chapter leaves an outcome to timing, the bench reads the
outcome from the design and sets the model to it. There are two such cases.
The first is the event at which an overflow occurs in ``+test=overflow``. The
bench counts the events accepted before it from ``BLOCK_COUNT``. They must
number 32 to 48 for atoms at eight a cycle, exactly 17 (a sync and 16 marked
atoms) when a marked atom finds the value queue full, and 32 or 33 when plain
atoms fill the event queue behind a full value queue.

The second is the walker's last step before a clear of ``CTRL.ENABLE`` in
``+test=disable_spread`` and ``+test=disable_stalled``. Every trace word has
been taken by then, and the model's walker waits until the design has settled.
The bench reads ``BLOCK_COUNT``, the unattributed cycles, ``STATUS`` and each
slice's ``UPDATES``. The model walks to that block count and then takes the
events that walk no block (syncs, walk errors and events dropped by the
walker) one at a time until its counters equal the design's. Any such step
that changes a bucket closes at least one block and so raises some slice's
``UPDATES``, so the buckets that follow are exact. In
``+test=disable_stalled`` every event of a walk after its sync walks a block,
so between clears the model walks to the design's ``BLOCK_COUNT`` alone, read
once ``CTRL.ENABLE`` is set again.

Slice bench
-----------

The slice's own bench (``tb/tre_slice_tb.sv``) is the design bench of the
slice's sign-off configuration. It drives ``tre_slice`` at its pins cycle by
cycle, beyond what the top ever sends. The top-level testbench tests every
slice in place in the top's configuration. In the ECO revision the same bench
gains the carry flags (below).

.. list-table::
   :header-rows: 1

   * - Run
     - What it drives and checks
   * - ``+test=reset``
     - resets from a random start and in mid-traffic, the sweep flag in both
       phases of every cycle pair, the 32 initial credits at four a cycle,
       and a group and a register read at the first credit
   * - ``+test=same_bucket``
     - updates of one word at distances 1 to 4, two words of a bank
       interleaved, updates around a drain of their bucket (DR-2), pairs of
       updates at -2/-1, -1/0 and +1/+2 cycles around a drain of their bucket
       in every bank with the drained and remaining words exact, and
       distances 1 to 4 while drain bursts hold the bank
   * - ``+test=drains``
     - a drain of every bank every cycle while near-full shares arrive, so
       that the merge guard acts in every buffer entry, and a lone update
       behind drains
   * - ``+test=overflow``
     - one bank drained every cycle until later groups overflow the queue,
       the updates counter against the groups that fit, and the status flag
       cleared by a write of 1

In the ECO revision ``+test=overflow`` also drives 1,048,577 updates of the
largest size into nine words at the pins (2.36 million cycles, 5.5 s in
Verilator), which leaves each word's cycle sum at all ones with its count
held at 0xFFFFFF. It then checks that count-only saturation and a drain at
the limits set no flag, that the flag is first read 4 cycles after a lone
carry, carries in all six banks (``STATUS`` reads 0xFC, each word drained
exact), a write of 0xFF03 that changes no flag, each flag cleared alone, a
clear that meets its carry (the flag stays set) and one a cycle later (it
clears), and a reset with flags set. It fails on copies of the RTL where the
clear wins over the carry, where ``rd_kill`` does not mask the carry, without
the count saturation, and where one clear hits every bank.

Coverage and mutants
--------------------

Each level's figures count its own design bench, which is also what a
release counts.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants caught
     - Control mutants caught
   * - ``tre_top``
     - 100%
     - 99.8%
     - 28 of 30
     - 19 of 20
   * - ``tre_slice``
     - 100%
     - 100%
     - 27 of 30
     - 19 of 20

One further mutant of the top was proved equivalent and replaced in the draw.
The merge guard of the combining buffer never acts in traffic that the top can
send, but the slice's ``+test=drains`` makes it act in every entry of every
bank, because the slice ports allow a drain of one bank in every cycle.

The survivors are listed below. Those with a reason can't be caught by any
test at the level's ports. Two of the slice's have no test yet.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Level
     - Reason it survives
   * - slice ``STATUS`` write strobe stuck at 0
     - top
     - The strobe only clears the queue-overflow flag, which is never set at
       the top, because groups leave the spreader only against credits and
       the slice queue never overflows. The slice's ``+test=overflow``
       catches the same fault.
   * - bit 0 of the slice register write data stuck at 0, in the top's drain
       controller
     - top
     - As above. The slice reads only bit 0 of the write data, as the
       overflow clear.
   * - bank clock gate enable stuck at 1 (control)
     - top
     - With the gate held open, an idle bank only reloads pipeline registers
       that are read under a valid bit (RD word and shares, forward selects,
       EX result, WB copy), and those bits and the SRAM enables stay low.
       Power and the idle SRAM address pins change, and no port does.
   * - write clock of one bank SRAM inverted
     - slice
     - Each write lands half a cycle early, at the falling edge, with the same
       pins. Only a read of the same word at the edge of the original write
       could see the difference. The macro returns unknown data for that read
       in both cases, and the bank replaces it by the WB forward.
   * - bit 2 of the arriving word stuck at 0 in the combining buffer's match
     - slice
     - Not caught yet. It needs a waiting entry whose word differs from an
       arriving update's in bit 2 alone while the entry is still waiting,
       which no run builds. No reason has been found that it can't be
       caught.
   * - bit 0 of a bank's slot release inverted
     - slice
     - Not caught yet and not analysed.
   * - bit 6 of the sweep timer's next value inverted (control)
     - slice
     - Equivalent. The timer then holds n at odd counts and n xor 64 at even
       ones, and the sweep ends at the compare with 129, an odd count, so at
       the same edge as without the fault.

In the ECO revision the top's mutant runs again leave the slice's status-write
strobe alive (``reg_sel && reg_write`` stuck at 0 in ``write_status`` of
``tre_slice_regs``), although the strobe there also clears the carry flags.
The top can issue the write, because ``SLICE_REG`` reaches every slice
register over APB, and ``+test=reset_alone`` writes 0xFFFF to each slice's
``STATUS``. No flag is ever set at the top, though. The queue never
overflows, as in the base, and a carry needs 1,048,577 maximum shares into
one bucket at no more than one a cycle, far beyond a run's cycle limit. With
every flag at 0 a clearing write changes nothing, so the fault never reaches
the top's pins. The ECO slice bench's ``+test=overflow`` catches it in two
places. The queue-overflow flag stays set after a write of 1, and the carry
flags stay at 0xFC when each is cleared alone. With the strobe tied to 0 in a
copy of the patched RTL, ``signoff run --only design,bench`` passes all
twelve runs of the ECO top and fails the ECO slice's ``+test=overflow`` on
both cases (``register 0 read 00000001, expected 00000000`` and
``register 0 read 000000fc, expected 000000f8``). The unchanged copy passes both benches.

Model checks
------------

The Credit model and the Bank model of the Models chapter run under
``make model`` outside CI. Both pass, and every fault variant of each model is
caught. The Models chapter gives their sizes, results and what they leave
out.

Bank proofs
~~~~~~~~~~~

``make bank-proof`` proves the base bank pipeline by k-induction at depth 8
with SymbiYosys and z3 (``tests/cases/tre_bank_proof.sby``). The installed
Yices is never used, because it can pass a false property on a 64-bit sum.
One arbitrary word of the memory is watched, with arbitrary contents. Every
other read, and any read of a word written at the same edge, returns any
value. Checks start once the pipeline has been loaded three times from an
arbitrary state, and a ``formalff -declockgate`` step turns the bank's gated
flops into enabled flops on ``clk``. The proof shows that every write of the
watched word equals its stored value plus the issuing entry's fields (the
cycle sum modulo 2^40, the count modulo 2^24), or zero for a drain or clear,
and that the value an update or drain reads is the newest value of the word.
The target fails on a copy whose WB forward is not masked by the EX forward
(two updates one and two edges ahead of a drain, with both selects set).

``make eco-proof`` applies the same checks to the patched bank of the ECO
revision, with a count that holds at 0xFFFFFF, and checks the flag edge by
edge: 0 after a reset edge, and otherwise the carry of two edges earlier, or
its previous value where ``flag_clear`` is low. That carry counts only
updates that are written and whose cycle addition carries out of bit 63. The
target fails on the unpatched bank (a count of 0xFFFFC0 plus 0x6F writes
0x00002F) and on a copy whose flag ignores ``rd_kill`` (a clear sets it). The
proof assumes resets of two cycles or more. With a one-cycle reset an update
in RD during the reset is discarded but its carry still sets the flag, which
the engine's minimum core reset of 8 cycles rules out.

``make eco-bank-bench`` runs ``tests/cases/tre_bank_eco_tb.sv`` in Icarus on
the patched bank. It preloads words at a count of 0xFFFFF0 and a cycle sum of
2^40 - 2^21, sends back-to-back updates at distances 1 and 2 across both
limits, and checks the drained words and the flag, including a clear on the
edge of a carry. It passes 24 checks on the patched bank and fails 4 of 15 on
the base bank, each a wrapped count.

Neither proof covers the combining buffer's sums (the proof takes the fields
of the entry as it issues), the slice ``STATUS`` register and its decode of
``flag_clear``, ``scan_en`` (held at 0) or the latch inside the clock-gate
cell, which the proof models as passing exactly the edges where its enable
is high.

.. list-table::
   :header-rows: 1

   * - Target
     - Task
     - Result
     - Time
   * - ``make bank-proof``
     - prove, cover, broken forward
     - pass, pass, caught
     - 6 s, 1 s, 2 s
   * - ``make eco-proof``
     - prove, cover, unpatched bank, flag without ``rd_kill``
     - pass, pass, caught, caught
     - 7 s, 1 s, 2 s, 3 s
   * - ``make eco-bank-bench``
     - patched bank, base bank
     - 24 checks pass, 4 of 15 fail
     -

Four-state reset simulation
---------------------------

``scripts/xcheck.sh LEVEL [NETLIST ...]`` simulates a level in Icarus with
resets of minimum length and fails when a control output or a clock-gate
enable is unknown at any sample after a reset ends. Without netlists it
simulates the RTL. In that case the clock gates use
``tests/cases/xcheck_icg.sv``, which stays closed while its enable is unknown,
because the kit's ICG model lets an unknown clock act as an edge in RTL flops
and would hide a missing reset term. A clock-gate enable without its reset
term, in the walker or in a bank, makes the check fail.

The netlist of the top is simulated with the slice's final netlist in each
of the four places, and every clock gate of both levels is probed. A top
netlist in which ``u_rec_out.rec_valid_reg`` takes an unknown D input makes
the check fail on ``rec_valid``.

.. list-table::
   :header-rows: 1

   * - Level
     - Input
     - Result
   * - ``tre_top``
     - RTL
     - pass (commit 9561c72)
   * - ``tre_slice``
     - RTL
     - pass (commit 9561c72)
   * - ``tre_slice``
     - placed netlist
     - pass (commit 9561c72)
   * - ``tre_slice``
     - final netlist, 6 clock gates
     - pass
   * - ``tre_top``
     - final netlist with the slice's, 25 clock gates
     - pass

Scan shift simulation
---------------------

``scripts/scan_shift.sh`` checks the flow's chain list against a netlist
(given, or written from a placed database) and shifts patterns through every
chain with ``scan_en`` at 1, expecting the inversion at each flop. Every flop
is sampled in each of the last 33 cycles, and each ``scan_out`` must stay
unknown until exactly its chain's length in cycles.

At the top, chains 0 to 15 run through the slices, which the top's own chain
list does not hold. With ``-b`` and the slice's chain list,
``scripts/scan_compose.py`` follows each such ``scan_in`` of the top through
buffers to a slice's ``scan_in`` pin, appends that slice chain's flops, and
continues from the slice's ``scan_out`` until it reaches the top's
``scan_out`` of the same index. It fails on a fork, an inverter, a slice
chain used twice or left out, or a chain that ends at another port.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flop samples
     - Result
   * - ``tre_slice``, final netlist
     - 8 of 506 or 507 flops
     - 133,650, none wrong
     - pass
   * - ``tre_top``, final netlist with the slice's
     - 16 through two slices each (1,012 or 1,014 flops), 4 of the top's own
       (92 to 2,545 flops)
     - 789,525, none wrong
     - pass

A slice chain list with moved flops, a slice netlist with swapped scan
connections, a slice chain list with two flops of chain 3 swapped (run with
the top) and a top chain list without chain 19 make it fail.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` reads the slice database after global
placement (``make slice-check``) and after placement. It checks the starting
utilization (46.0% with 0.5% tolerance), the bank SRAMs' count, legality,
orientation, pin edge, halos and keep-outs, taps, the pins' edge and layer,
shapes above M6, the supply pins, and that every flop is on a balanced,
unbroken chain. It fails on any miss. The placed slice has no miss, at 46.08%
starting utilization. A misplaced bank SRAM makes it fail.

Own checks
----------

The sign-off command leaves some targets of the requirements to the project.
``make signoff`` rebuilds every level of the three products to GDS, runs
``signoff run`` whole on each slice and then on its top, whose levels check
reads the slice's run, and then runs the project's own checks below on the
final databases, independent steps side by side. ``make signoff-b8`` does
the same for the derivative alone. A step runs even after another has failed, unless it
needs a build that failed, and ``make signoff`` fails if any step failed.
``make own-checks`` runs the own checks alone. They write under
``build/owncheck/``, and each fails on a missing tool, file or report section
and on a line it can't read.

.. list-table::
   :header-rows: 1
   :widths: 18 32 18 32

   * - Check
     - Limit
     - Target
     - Seen to fail on
   * - Flat timing
     - setup and hold slack at least 0 in ``func`` and ``shift`` at the slow,
       typical and fast corners, no warning while reading, parasitics on every
       loaded net, no unclocked register and no unconstrained endpoint
     - ``own-flat-MODE-CORNER``
     - a top netlist with the ``clk`` pin of ``u_slice2`` unconnected
   * - Scan shift
     - no wrong flop sample on any chain of either level
     - ``own-scan-slice``, ``own-scan-top``
     - the inputs given under Scan shift simulation
   * - Four-state reset
     - no control output or clock-gate enable unknown after reset
     - ``own-xcheck-slice``, ``own-xcheck-top``
     - a top netlist with an unknown D input at ``u_rec_out.rec_valid_reg``
   * - SLVT share
     - at most 35% of the kit cells of each level and of the whole design
     - ``own-vt``
     - a slice netlist with every RVT cell renamed to SLVT (79.3%)
   * - Outline
     - channels at most 12 um wide
     - ``own-outline``
     - ``u_slice1`` moved 4.032 um east, which opens a 16.0 um channel
   * - IR drop of both levels
     - slice and top drop added at most 3% on each rail
     - ``own-ir``
     - a top report without the VSS drop, and one whose VDD drop can't be read
   * - ECO clock spacing
     - no ECO-routed shape, the router's patches included, closer to a
       ruled clock wire than the clock net's non-default rule, each such
       place listed
     - ``own-eco-clock-spacing-slice``, ``own-eco-clock-spacing-top``
     - the ECO slice of release 1.1, with one M3 shape of ``_16893_`` 18 nm
       from ``clknet_0_g_bank[4].u_bank.bank_clk`` against 36 nm; and an ECO
       slice routed with the rule lifted from the clock nets, whose wires no
       longer carry the rule

Neither level's constraints limit the slew on clock paths
(``set_max_transition -clock_path``), so the project runs no clock-slew check
of its own.

Flat timing
~~~~~~~~~~~

``scripts/flat_timing.tcl`` reads the final netlists of both levels in
OpenSTA, links the top, and reads the top's SPEF and the slice's SPEF once
under each slice instance (``read_spef -path``). The constraints are the
top's alone, so the port budgets count from the mean clock arrival over the
registers of both levels. Each report gives the worst path of three kinds
(inside one slice, within the top and its ports, and across the levels) and
the mean clock arrival at each level's registers.

The kit's clock gates put a condition on ``ENA`` and ``SE`` on the arc to the
falling gated clock, and with ``scan_en`` held at 1 OpenSTA then passes no
rising clock edge through a gate. The script reads a copy of the sequential
views without that condition. With the kit's views, 18,393 endpoints behind
clock gates are unconstrained in ``shift``.

Outline
~~~~~~~

``scripts/check_outline.tcl`` reads the top's database. The notch is the hard
placement blockage at the die's northeast corner, and the core inside the L
is the core area less the notch. Utilization is the area of the placed cells
without fill over the core inside the L less the slices and SRAMs. A channel
is the gap between facing edges of a slice and another slice, an SRAM or the
notch, with no block between them and no placement row in it. A gap that
holds rows is top placement area (the band and the strip) and is reported
without a limit.

IR drop and SLVT share
~~~~~~~~~~~~~~~~~~~~~~

``scripts/ir_drop_sum.py`` reads the ``ir`` check of each level's whole
sign-off run (``build/signoff/tre_slice/report.json`` and
``build/signoff/tre_top/report.json``) and adds the drops of each rail. The
top's drop is taken at the slices' pins, so the two add. Under ``make
signoff`` it also fails when a file that a run read has changed since.
``scripts/vt_share.tcl`` counts the kit cells of each final netlist by
threshold, each slice copy with its own cells in the whole design.

Results
~~~~~~~

Base revision, on the databases of the rebuild of 53da67b from a clean
checkout (run 008), run by ``make signoff`` (flat timing in ``func`` again
with the script of d82671e, whose first version stopped on a pin query that
OpenSTA lacks).

.. list-table::
   :header-rows: 1
   :widths: 24 46 12

   * - Check
     - Figure
     - Result
   * - Flat timing, ``func``
     - setup +22.0, +132.0 and +177.2 ps at slow, typical and fast; hold
       +29.1, +18.6 and +8.3 ps. Inside a slice +62.3 ps, across the levels
       +154.4 ps (slow)
     - pass
   * - Flat timing, ``shift``
     - setup +597.9, +721.1 and +792.2 ps at slow, typical and fast; hold
       +29.1, +18.6 and +8.3 ps
     - pass
   * - Slice registers against the top's
     - mean clock arrival at SS: top 564.3 ps, slices 562.9, 564.1, 553.1
       and 552.4 ps
     - balanced within 12 ps
   * - Scan shift
     - slice 8 chains, 0 of 133,650 flop samples wrong; top 20 chains, 0 of
       789,525 wrong
     - pass
   * - Four-state reset
     - no unknown control output or clock-gate enable at either level
     - pass
   * - SLVT share
     - slice 11.28%, top 5.97%, whole design 9.53%
     - pass
   * - Outline
     - utilization 17.36% (cells and blocks 64.00% of the core inside the
       L); channels 11.968 um between slices, 4.28 um to the map SRAMs,
       8.64 um to the record FIFO, 5.152 um to the notch
     - pass
   * - IR drop of both levels
     - VDD 0.341% + 1.431% = 1.772%, VSS 0.390% + 1.288% = 1.678%
     - pass

The same checks on the ECO revision (``make own-eco-checks``), on ECO A's
attempt 7 and ECO B's attempt 2 (run 009), all pass:

.. list-table::
   :header-rows: 1

   * - Check
     - Result, ECO revision
     - Verdict
   * - flat timing, func, SS
     - setup +5.6 ps inside a slice (a carry register), +22.0 ps at the top,
       +154.2 ps across the levels; hold +29.4 ps
     - pass
   * - flat timing, every other mode and corner
     - worst hold +8.3 ps (FF)
     - pass
   * - scan shift
     - 0 of 133,848 samples wrong (slice), 0 of 790,317 (top with the four
       slices, the six new pin registers on their chains)
     - pass
   * - four-state reset
     - both levels known after reset
     - pass
   * - SLVT share
     - slice 11.79%, top 6.14%, whole 9.94%
     - pass
   * - IR drop of both levels added
     - VDD 0.341% + 1.433% = 1.774%, VSS 0.390% + 1.289% = 1.679%
     - pass

Derivative at eight banks
-------------------------

The derivative runs the same benches and reference model with ``BANKS`` = 8
from its own design files, with derivative/b8_bench.patch applied to a copy
(Specification, "Derivative at eight banks"). The patch adds the slice run
``+test=merges``: in every bank, pairs of updates held by drains, four of a
word, four of its complement and pairs one bit apart in both orders, must
give exactly eight merges and exact drains. It was written because two
mutants of the merge compare survived the four base runs at eight banks
(bank 6's compare for entry 0 stuck at 0, and the arrival word's bit 2 in
entry 1's compare). The top's same-bucket traffic during a drain is sized by
``BANKS``, because at eight banks the drain outlasted the base's nine
patterns with only 210 trace words to spare.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice, 8 banks
     - Top, 8 banks
   * - runs, simulated time
     - 5 runs
     - 12 runs, 10.8 s of the 40 s limit
   * - lines and branches covered
     - 100% and 100%
     - 100% and 99.8%
   * - mutants caught, all and control
     - 29 of 30 and 19 of 20
     - 28 of 30 and 19 of 20
   * - ``blocks_per_cycle``
     -
     - 1.0 (4,070 blocks in 4,070 cycles)
   * - contended-slice and held-slice walks
     -
     - 0.9860 and 0.9844 blocks a cycle

Every drain of the top bench compares all 4,096 buckets with the reference
model, the slice bench drains all eight banks, and the bank-count register
reads 8 at both levels. The survivors are those of the base: the register
file's write clock inverted (hidden by forwarding in a zero-delay bench), bit
6 of the clear sweep's counter, which ends the sweep on the same edge, the
status-write strobe and the drain request's write data bit 0 at the top,
which show only after a queue overflow that the top's credits prevent, and a
bank clock-gate enable held on.

At eight banks a drain takes one bank cycle in eight instead of six, and the
held slice runs out of credits late in the drain's pass. With the base's
window of 500 cycles the walker lost 3 of 570 cycles under the base rule and
none under the ECO rule, so the ECO bench's bound on that case was never
reached. derivative/b8_bench.patch therefore runs the window to twenty frames
before the drain leaves the slice (``SLICE_BUCKETS`` - 20 x
``FRAME_BUCKETS``, 704 cycles at eight banks), and the case fails as a
stimulus fault if the slice never ran out of credits inside it. The figures
below are from ``signoff run --only lock,design,bench`` on each configuration.

.. list-table::
   :header-rows: 1

   * - Banks and window
     - Base rule
     - ECO rule
     - Bound
   * - 6, 500 cycles
     - 0.9474 (540 in 570)
     - 0.9544 (544 in 570)
     - 0.8889
   * - 8, 500 cycles
     - 0.9947 (567 in 570)
     - 1.0000 (570 in 570)
     - 0.9333
   * - 8, 704 cycles
     - 0.9844 (758 in 770)
     - 0.9883 (761 in 770)
     - 0.9333

As at six banks, the contended-slice walk is the case that separates the
rules: 0.9860 blocks a cycle under the base rule and 1.0000 under the ECO
rule, which the ECO bench requires.

The own checks on the derivative (``make signoff-b8``, run 011) pass: flat
timing worst setup +34.1 ps (func, SS) and worst hold +5.1 ps (FF, inside a
slice) in every mode and corner, scan shift 0 of 159,687 samples wrong in the
slice and 0 of 893,673 in the top, four-state reset at both levels, SLVT
14.68%, 5.95% and 12.25%, channels 11.968 um between slices, and the IR sum
of both levels VDD 1.796% and VSS 1.705% (on the ``--release`` reports).

Derivative's ECO revision
-------------------------

The derivative's ECO revision runs the ECO benches at eight banks, from the
copy that ``make b8-eco-src`` writes: the derivative's package and benches
with derivative/b8_bench.patch applied, then the ECO patches. The flag masks
and the carry watchdog of the ECO slice bench are derived from ``BANKS``:
the flags read 0x3FC, a write that changes no flag has 0 in bits 9 to 2
(0xFC03), and a write that clears one flag has 1 in that flag's bit alone
among them. ``+test=overflow`` charges 11 words through the pins, a carry in
every bank at the pins, reads all eight flags and clears each alone while
the later ones stay set. It takes 2,886,876 cycles against a watchdog of
2,923,587 ((``BANKS`` + 3) x the charge's updates / 4 + 40,000). The same
bench with the six-bank masks fails at eight banks::

    ERROR at slot 2885527: register 0 read 000003fc, expected 000000fc

A carry charge cannot go faster, since it already sends one update on each
of the four lanes every cycle and each carry needs 2^20 + 1 updates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice, 8 banks
     - Top, 8 banks
   * - runs
     - 5 runs, the longest 7.3 s
     - 12 runs
   * - ``blocks_per_cycle``
     -
     - 1.0 (4,070 blocks in 4,070 cycles)
   * - contended-slice and held-slice walks
     -
     - 1.0000 and 0.9883 blocks a cycle
   * - lines and branches covered
     - 100% and 100%
     - not run yet
   * - mutants caught, all and control
     - 29 of 30 and 19 of 20
     - not run yet

The slice's figures are from ``signoff run --release`` on
``signoff/tre_slice_b8_eco.toml`` (run 012). The survivors are the base's:
the register file's write clock inverted, which forwarding hides in a
zero-delay bench, and bit 6 of the clear sweep's counter, which ends the
sweep on the same edge. The top's coverage and mutants run with its
``--release`` run, which waits for ECO B on the derivative.

The bank proof and the patched bank's unit bench do not depend on the bank
count and are those of the base's ECO revision.

Not covered yet
---------------

* ``TIMESTAMP_DROPS`` saturating at 65,535.
* Wrap of the 48-bit running cycle sum and unattributed-cycles register. The
  40-bit bucket cycle sum's wrap is proved by ``make bank-proof``.
* ``shift`` mode in the testbench, which holds ``scan_en`` at 0.
* At the top's pins, updates 1 and 2 cycles after a drain of their bucket
  (DR-2) are arranged by the stated rates (one update a cycle into each of
  three buckets through the drain) and checked by the drained words, but the
  distances themselves are confirmed only at the slice's pins, where the
  slice bench places them cycle by cycle.
* The time from a core reset to core-ready, to the cycle.
* ``CTRL.ENABLE`` set again before the walker's clear has reached it, which
  no stimulus at the ports can bring about (section "Testbench").

The unit benches in ``tb/unit`` are not part of the sign-off runs, and this
plan does not rely on them.
