Protocol models
===============

Two Murphi models check the parts of the engine whose job is ordering: the
credit flow between ``tre_top`` and the slices, and the read-modify-write bank
pipeline. They were written from the architecture and the Interface chapter,
before the RTL, and do not read it. ``make model`` runs them with Rumur outside
CI. Each checker is compiled with ``cc -O2 -mcx16``, runs on two threads under
a 300 s limit, and writes its log to ``build/model/``. The target fails when a
model reports an error, fails to build or runs out of time.

Each model also carries known design errors, selected by its ``FAULT``
constant. ``make model`` builds every such variant and fails unless the
checker reports an error for it, so every check below has been seen to fail.

Both models advance one clock edge per rule firing. Every register is updated
from the values present before the edge, so a rule reads as the logic between
two edges. Fields that hold nothing (an empty register, a free combining
entry) are undefined, so idle contents do not multiply the states.

Credit model
------------

The model holds the top's credit counters and stall register, the distributor
output register of each slice, and two slices with their pin registers,
queues, owed credits and ``credit_return`` registers. Slice 0 also has its
response bus with drain and register-read requests.

Each edge, the environment chooses freely among:

* a group of one or two updates, sent to one slice or split across the
  boundary between the two slices (in either direction, because bucket 0
  follows the last),
* zero to two entries leaving each queue through the bank crossbar, which
  stands for any pattern of busy banks,
* a drain request, a register read or both, once the core is ready,
* one core reset in mid-traffic, at any edge.

Only one mid-traffic reset is allowed, so that the liveness property below is
not made true by the reset alone.

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Engine
     - Model
     - Reason
   * - slices
     - 4
     - 2
     - two are enough for a group that crosses a slice boundary
   * - lanes and largest group
     - 4
     - 2
     - smallest group that can split
   * - queue and credits
     - 32
     - 12
     - the initial return lasts 6 cycles at 2 a cycle, longer than the
       5 edges from the first credit to the first freed entry, as at full
       size (8 cycles at 4 a cycle)
   * - clear sweep
     - 128 cycles
     - 4 cycles
     - longer than the path from the spreader to the queue (3 edges)
   * - response latency
     - ``RSP_LATENCY`` (4)
     - 1
     - a fixed latency only delays a collision
   * - responses modelled
     - every slice
     - slice 0
     - the slices' response buses are independent

Rules decided
~~~~~~~~~~~~~

These rules were needed to make the model pass and belong in the
specification.

#. Credits are taken at the edge that loads a group into the distributor's
   output register. From that register to the slice queue nothing stalls, so
   a group that has taken credits always arrives. In the model a group loaded
   at edge k is in the slice pin register at k+1, is written to the queue at
   k+2, can leave the queue at k+3 (which loads ``credit_return``), and is
   back in the top counter at k+4. The RTL has two more registers on this
   path (``credit_return`` is loaded at k+4 and the counter at k+6), which
   the model's timing does not change in kind.
#. The top counters reset to 0. The stall register resets to asserted and is
   loaded from the counters' next values (count minus credits taken plus
   credits returned), never from their present values.
#. The slice keeps an owed-credit count. The 32 credits of the initial return
   and every entry that leaves the queue are added to it, and each cycle
   ``credit_return`` is the smaller of 4 and the owed count, which is then
   reduced by it. This is needed because the first group can be sent and
   leave the queue while the initial return is still running, and 4 initial
   credits plus 4 freed entries do not fit in ``credit_return``. The count
   never exceeds 32, so it is 6 bits wide.
#. A queue entry that is freed at an edge is not written at that edge. The
   credits ensure that the occupancy plus the updates arriving never exceeds
   the queue size, so the queue never needs it.
#. The top takes a slice's sweep as ended once that slice's first credit has
   arrived, because the slice has no other output that shows it. The RTL
   waits until the slice's counter has reached 32, which is later and so
   also safe. Core-ready,
   and with it every drain request and slice register access, waits for this
   from every slice.
#. When a register read and a drain request are both due in one cycle, the
   register read is sent and the drain request waits a cycle. Both responses
   then appear exactly ``RSP_LATENCY`` cycles after their request, so they
   never meet on ``rsp_data``.

One consequence for the slice register table follows from rule 5. Bit 1 of the
slice ``STATUS`` register (clear sweep busy) can never be read as 1 over APB,
because an access is refused with ``apb_slverr`` until every sweep has ended.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Kind
   * - no update reaches a slice during its clear sweep
     - error in the transition
   * - no update arrives at a full queue
     - error in the transition
   * - no group is sent with fewer credits than it takes (counter underflow)
     - error in the transition
   * - no credit return takes a counter above the queue size
     - error in the transition
   * - ``credit_return`` never exceeds the lane count
     - error in the transition
   * - no drain or register request reaches a slice during its sweep
     - error in the transition
   * - no drain word and register data on ``rsp_data`` in one cycle
     - error in the transition
   * - the credits held by the top, in flight, queued and owed never exceed
       the queue size, and equal it once the sweep has ended, so every update
       sent is accepted exactly once
     - invariant
   * - from every state all credits can come home (every update sent is
       eventually accepted and its credit returned)
     - liveness
   * - no state without a move to another state
     - deadlock
   * - a group crosses the boundary, a queue fills, the initial return meets
       freed entries, the stall is asserted with a group in flight
     - cover, each must be reached

Bank model
----------

The model holds one bank pipeline with every table of the plan: the XB
register, the combining buffer (oldest entry first), the RD register with its
forward selects, the EX and WB registers, the SRAM and the clear sweep. Each
edge, the environment may load the XB register with an update (any word, value
1 or 2) when the crossbar's free count allows it, and may send a drain request
for any word. The SRAM starts with any contents, and the clear sweep runs
first.

The only stalls are the two that the plan states: the crossbar loads XB only
when the free count allows, and the oldest entry waits while a clear or drain
request takes RD. The only bypasses are the EX result, for an operation one
cycle behind, and the WB register, for one two cycles behind.

A read and a write of one word at the same edge give SRAM data that the model
marks as unknown. EX raises an error if it selects such data.

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Engine
     - Model
     - Reason
   * - words per bank
     - 128
     - 2
     - a second word lets updates of different words interleave
   * - combining buffer
     - 4 entries
     - 2 entries
     - with two words at most two entries can wait, so the buffer fills
       only if it has two
   * - sums
     - 40 and 24 bits, wrapping
     - modulo 4
     - any one update of 1 or 2 lost or added twice changes the sum
   * - drain requests
     - at most one in ``BANKS`` cycles per bank
     - at most one in two cycles
     - drains go in bucket order, so a bank never sees two in a row

Rules decided
~~~~~~~~~~~~~

#. RD takes, in order of priority, the clear sweep's request, a drain
   request, then the oldest combining entry. The RTL gives a drain priority
   over the sweep; the two never meet, because a drain waits for core-ready,
   which follows every sweep.
#. The forward selects are computed at RD by comparing the issuing word with
   the RD register (which goes to EX at that edge) and the EX register
   (which goes to WB). EX has priority over WB. A drain selects its value in
   the same way as an update.
#. An entry that issues at an edge is no merge candidate at that edge, so an
   update for its word allocates a new entry (DR-1).
#. For a drain or clear, EX and WB hold zero, the value written, and the
   drained value leaves through its own register (DR-2).
#. The crossbar may load the XB register of a bank only when the entries of
   the combining buffer, plus one if XB holds an update, are fewer than the
   buffer size. A register loaded from the next-state values at each edge
   gives exactly this count. With it an allocation never needs the entry that
   an issue frees at the same edge, and the buffer does not provide one.
#. SRAM data read at the edge that writes the same word is never used. The
   WB forward covers every such case.
#. The slice admits updates and drains only after the last clear of its sweep
   has been written. The model admits them from the next edge, earlier than
   the slice does.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Kind
   * - for every word, the sum of the updates sent, less the values drained
       or cleared, equals the SRAM word (or the EX result about to be
       written) plus the updates waiting in XB, the combining buffer and RD,
       so every update is counted exactly once
     - invariant
   * - the value that EX selects equals the newest value of the word, counting
       the write at that edge (the read-new rule of the Clash
       ``Clash.Explicit.Prelude`` block RAM, section "Block RAM read/write
       conflict resolution", ``readNew``)
     - assertion
   * - EX never selects SRAM data from a read at the edge that wrote the word
     - error in the transition
   * - an allocation always finds a free entry
     - error in the transition
   * - from every state the pipeline can empty
     - liveness
   * - no state without a move to another state
     - deadlock
   * - an update meets the oldest entry of its word, the buffer fills, an
       update forwards from EX and from WB, an update issues one cycle
       behind a drain of its word
     - cover, each must be reached

Results
-------

Both models pass. The figures are from one run of ``make model`` on two
threads, which took 3 min 42 s with every fault variant.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Run time
     - Result
   * - credit
     - 194,556
     - 23,369,386
     - 190 s
     - no error, liveness proved, every cover reached
   * - bank
     - 35,229
     - 236,411
     - 1.4 s
     - no error, liveness proved, every cover reached

Most of the credit model's time goes to the liveness proof after a search of
about 65 s. Its first version, with a two-stage response path and packed
states, took 695 s. It was cut down to a one-stage path, and state packing was
turned off.

Fault variants
--------------

Every variant is caught. The traces are the shortest that the checker found.
Each is turned into a bench case for the full-size design. Edges are counted
from the first one at which the named event is loaded.

.. list-table::
   :header-rows: 1

   * - Variant
     - Error reported
     - Trace
   * - credit 1: counters reset to the queue size
     - update reached a slice during its clear sweep
     - At the first edge after reset the stall register is loaded low from
       a count of 12. A one-update group leaves at the second edge and
       reaches the slice pin register at the third, one edge before the
       sweep ends. The slice would also have returned 12 more credits, 24 for 12
       entries.
   * - credit 2: stall from the present counters (DR-8)
     - group sent without credits
     - After the sweep, two-update groups go to slice 1 every cycle while its
       queue lets nothing out. The stall register lags the counter by one
       group. The counter falls 5, 3, 1, and a group of two still leaves
       with 1 credit.
   * - credit 3: stall register resets low
     - group sent without credits
     - A one-update group leaves at the first edge after reset with a count
       of 0.
   * - credit 4: no owed count
     - credit return above the lane count
     - The sweep ends and the initial return starts at 2 a cycle. At the
       third edge of the return a one-update group leaves for slice 0. It
       leaves the queue at the sixth edge of the return, together with the
       last 2 initial credits, so 3 credits would be returned in one cycle.
   * - credit 5: register read and drain sent together
     - drain word and register data on ``rsp_data`` in one cycle
     - After the sweep, a register read and a drain request are sent to
       slice 0 at the same edge. Their responses meet one latency later.
   * - bank 1: issuing entry still a merge candidate (DR-1)
     - every update counted exactly once
     - Word 1 gets an update of 1 in XB at one edge and another of 1 at
       the next. The first allocates an entry. At the third edge that entry
       issues while the second update merges into it, and the second
       update is lost.
   * - bank 2: drained value kept in EX and WB (DR-2)
     - read-new broken
     - Updates of 1 reach XB for word 0 two edges apart. The first issues.
       At the next edge a drain of word 0 takes RD and later drains 1,
       while the second update waits in the buffer. The second update
       issues one edge after the drain and takes the drained 1 from the EX
       result instead of 0, so the bucket would end at 2 after 1 was
       drained.
   * - bank 3: no WB forward
     - EX used SRAM data read at the edge that wrote the same word
     - Drains of word 1 issue two edges apart. The second reads the SRAM at
       the edge that writes the first one's zero. An update two edges
       behind an operation of its word meets the same case.
   * - bank 4: free count without a slot for XB
     - allocation with no free entry
     - Updates reach XB for words 0, 0, 1 and 0 at four consecutive edges,
       and a drain takes RD at the fourth. The buffer holds two entries and
       XB an update when the oldest entry issues and the update in XB needs
       a new entry. The error rests on rule 5 of the bank model, since the
       entry freed by the issue is not reused at that edge.

Bench cases
~~~~~~~~~~~

Each case below runs on the full-size design. Its expected result is the
outcome that the Interface chapter gives for it.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Expected
   * - updates during the sweep (credit 1)
     - Release ``rst_n`` with a map and trace that make the walker produce
       four-update blocks for one slice as early as it can.
     - No ``upd_valid`` at a slice pin before that slice's first
       ``credit_return``. ``STATUS`` bit 0 (queue overflow) of every slice
       stays 0.
   * - stall lag (credit 2, DR-8)
     - After the sweep, send four-update blocks to one slice every cycle
       while its queue cannot drain, for example blocks whose buckets all
       map to one bank of that slice with different words.
     - No queue overflow, and the updates sent to the slice never exceed
       the credits returned by it. All results exact.
   * - first cycle after reset (credit 3)
     - Hold ``rst_n`` low for its minimum length in mid-traffic, release it,
       and offer a block in the first cycle after.
     - The stall is asserted from the first cycle after reset until the
       slices return credits. No update reaches a slice before then.
   * - initial return meets traffic (credit 4)
     - After reset, send a four-update group to one slice the first cycle
       that its credits allow, and keep sending.
     - ``credit_return`` never exceeds 4. Once the slice is idle, its credit
       returns since reset add up to 32 plus the updates sent to it.
   * - register read during a drain (credit 5)
     - Read a ``SLICE_REG`` of slice s over APB while a drain frame of
       slice s is running.
     - The read returns the register value. The drain frame has all 16
       bucket words in bucket order.
   * - same bucket at distance 1 (bank 1, DR-1)
     - Into an idle bank, two updates of one bucket at the slice pins in
       consecutive cycles (a one-block loop does this at the top).
     - The bucket holds the sum of both updates.
   * - update behind a drain (bank 2, DR-2)
     - Drain a bucket with a known value, with an update of that bucket
       issuing one cycle after the drain at RD. Repeat with the update two
       cycles after the drain. Keep other traffic out of that bank, and
       time the update at the slice pins from the drain request.
     - The drained word is the value before the updates, and the bucket
       then holds exactly their sum.
   * - same bucket at distance 2 (bank 3)
     - Into an idle bank, two updates of one bucket at the slice pins two
       cycles apart.
     - The bucket holds the sum of both updates.
   * - full combining buffer (bank 4)
     - During a drain, send one bank an update of a different word every
       cycle, so that the drain's requests fill the combining buffer, then
       repeat one of the waiting words.
     - No update lost and none counted twice, with the bank's input held
       back while the buffer is full.

ECO B variant
-------------

The credit model carries the ECO B stall rule under its ``ECO`` constant, and
``make model`` runs it beside the base rule. In the variant a group waits one
edge in the group register, where the stall register can see it, and holds
there while the stall is asserted. The stall register is loaded high when
core-ready is low, or when a slice's slots in the next group exceed its next
credit count. The checks are those of the base model. A slice held by drains
is any run of edges in which its queue releases nothing, which the
environment already chooses freely. The cover "group sent while the other
slice is full" reaches a group leaving for slice 1 while slice 0's queue is
full, which the base rule forbids.

The variant sends no drain or register requests. With them its checker had
not finished after 300 s (over 810,000 states), and the stall rule does not
reach the response bus, which the base model checks. The cover "initial
return overlaps freed entries" is waived in the variant, because the group
register adds an edge before the first group leaves, so the initial return
of 12 credits has ended before any entry is freed.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Run time
     - Result
   * - credit, ECO B rule
     - 440,736
     - 213 s
     - no error, liveness proved, every cover reached

Three fault variants of the rule are caught, each with a trace in which,
after the sweep, two-slot groups go to one slice every cycle while its queue
releases nothing, and a group of two finally leaves with one credit ("group
sent without credits"):

.. list-table::
   :header-rows: 1

   * - Variant
     - Trace
   * - 6, stall judged on the present counters
     - slice 1's counter falls 5, 3, 1, and the held group of two was judged
       against the count before that edge's take
   * - 7, stall judged on the group leaving instead of the next one
     - slice 0 has 2 credits and a one-slot group leaves; the two-slot group
       behind it goes out at the next edge with 1 credit
   * - 8, one credit asked of each addressed slice instead of its slot count
     - slice 0's counter falls 5, 3, 1, and a two-slot group is sent with 1
       credit

The rule itself gave no counterexample. The figures are from one run of
``make model`` on two threads, which took 7 min 30 s with every variant.

What the models leave out
-------------------------

The models check counts and ordering, not the data path or the RTL.

* Widths of sums, shares and counts. The bank model adds modulo 4, so it
  says nothing about the width of the combined fields in the combining
  buffer.
* The queue's payload and order, the rotating-pointer structure and the
  bank crossbar's choice, which the credit model replaces by any number of
  entries leaving.
* More than two slices, two lanes and 12 queue entries, and the response bus
  of slice 1.
* Reset skew between the top and the slices. The credit model resets both at
  one edge. A reset inside the bank model, and reset of the APB domain.
* The ECO A saturation and sticky carry flag, which the bank proofs of the
  Verification chapter cover instead.
* Clock gating, scan and the APB clock crossing.
