Design review
=============

Each row is a case worked step by step through the plan, with the fix that the
plan took and the test or run that covers it. A row of severity none is a case
that showed no fault, and it gives the reason. Rows DR-1 to DR-15 come from
the review of the plan before design work. Rows R2-1 to R2-6 come from a
second review of its error and reset cases, and the Specification chapter
records their decisions (section "Error and reset decisions"). Rows DV-1 to
DV-4 are the findings on the plan of the derivative at eight banks
(Specification, section "Derivative at eight banks"), and rows DE-1 to DE-5
those on the plan of its ECO revision (Specification, section "Derivative's
ECO revision"). Rows FE-1 to FE-4 come from the review of the front-end
repair.

Bench runs are named by their ``+test`` argument, and the Verification
chapter describes each run and its results. The model checks are those of the
Models chapter. A row whose test or run has not been made yet says so.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 32 22

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Test or run
   * - DR-1
     - high
     - Updates of one bucket at t and t+1. The second merges into the first
       one's combining entry on the edge where that entry issues, so it is
       lost or the first is counted twice.
     - An entry that issues at an edge is no merge candidate at that edge.
       The update allocates and takes the result by forwarding.
     - ``+test=same_bucket`` (one bucket at distances 1 to 4, alone and
       while a drain passes it), ``+test=workload`` (merge bursts into every
       bank during drains), Bank model.
   * - DR-2
     - high
     - Drain of a word holding 1000 cycles and 10 executions, then an update
       of it a cycle later. The update forwards the drained value from EX,
       and the bucket ends at 1007 and 11 after the drain sent 1000 and 10.
     - For a drain or clear, EX and WB hold zero, the value written. The
       drained value leaves through its own register.
     - ``+test=same_bucket`` (updates of one bucket every 1 to 4 cycles while
       a drain passes it, the two drains together equal to the reference),
       Bank model with drain. The run does not force the distances of
       exactly 1 and 2 cycles after the drain.
   * - DR-3
     - high
     - An atom in byte 7 of word t is consumed by the walker before the
       cycle-count packet in word t+3 is decoded, so the interval closes a
       branch late or the packet is lost.
     - A branch event is released only when the next atom, target, sync or
       cycle-count header is decoded. A cycle-count header marks it as the
       interval end.
     - ``+test=intervals`` (packets split across words, idle cycles between
       a branch event and its cycle-count packet).
   * - DR-4
     - high
     - Credits are held back during the clear sweep, so the stall keeps the
       walker's clock gate closed through reset. Its flops never see a reset
       edge and come out unknown. The bank gates behave the same way.
     - Every clock gate's enable includes the synchronized reset.
     - Four-state reset simulation (``scripts/xcheck.sh``) of ``tre_top``
       and ``tre_slice``. ``+test=workload`` (a minimum core reset with data
       in every bank), ``+test=reset_minimum``, ``+test=credits``.
   * - DR-5
     - high
     - An APB write during a 2 us core reset holds ``apb_ready`` low, then
       executes after the reset or replays, and a late drain can meet the
       clear sweep.
     - Core-ready is synchronized into ``pclk``. While it is low, core
       accesses end with ``apb_slverr`` and no request, and a core reset
       aborts a pending request. The handshake is four-phase. The drain
       waits for core-ready.
     - ``+test=reset_alone``, ``+test=reset_minimum``,
       ``+test=reset_phase_core``, ``+test=reset_phase_apb``. Sign-off
       crossing check of the routed top (``crossings``, passed in the whole
       run of run 007).
   * - DR-6
     - high
     - ``rec_ready`` low during a drain fills the FIFO. Timestamp frames then
       have nowhere to go, and a room check made at issue lets about four
       drain words in flight overflow after their buckets were zeroed.
     - Drain frames of 16 buckets. A frame starts only with room for all of
       it, counting words in flight. Timestamp records enter between frames
       and are dropped, flagged and counted when their queue is full. The
       decoder never stalls.
     - ``+test=drain_backpressure`` (``rec_ready`` low for 10 us during a
       drain while timestamps arrive). No assertion watches the FIFO itself.
       An overflow would show as a lost or wrong drain word against the
       reference.
   * - DR-7
     - high
     - The crossbar (queue head, run of distinct banks, 4:1 select, 160 um
       to the bank) and the merge (match, 25-bit add) in one cycle take
       about 1.4 ns at SS.
     - Crossbar registered beside each bank (XB), then merge (CB). Slice
       input to SRAM write is 7 cycles, the limit. Accept comes from a
       registered free count.
     - Placed timing of the slice, WNS +63.7 ps (``func``, SS, ideal
       clocks, commit 6459258). Routed timing of both levels with extracted
       parasitics: slice +62.3 ps (run 005), top +24.4 ps (run 007), flat
       +23.9 ps. ``+test=workload`` for the rate (one block a cycle).
   * - DR-8
     - medium
     - With the stall registered from the present counter value, a ninth
       group of four enters a 32-entry queue after a reset sweep, and the
       counter wraps.
     - The stall register is loaded from the counter's next value.
     - ``+test=credits`` (four updates a cycle into one slice right after a
       core reset and through a long drain, the slice's queue overflow flag
       checked), ``+test=workload`` (queue bursts), Credit model.
   * - DR-9
     - medium
     - Cycles carried over a zero-instruction interval (two cycle-count
       packets of 1,048,575 and one 1-instruction block) need 21 bits, and
       the 20-bit share drops 1,048,576 cycles.
     - No carry. The cycles of a zero-instruction interval go to the 48-bit
       unattributed-cycles register, so no share exceeds 20 bits and the
       total is kept.
     - ``+test=intervals`` (cycle-count packets with no branch between,
       three of them 1,048,575, the register equal to the reference).
   * - DR-10
     - medium
     - 40 blocks before one cycle-count packet. The forced close at 32 gives
       the first 32 blocks zero cycles and the rest five times their share.
     - 32 blocks is the longest exact interval. The probe's threshold is set
       within it, and a longer interval closes with a sticky flag and the
       stated result.
     - ``+test=intervals`` (intervals of 32 blocks, exact, and 33 blocks,
       flag and stated result).
   * - DR-11
     - medium
     - About 580 to 630 nets for S2 and S3 run through a 16 um strip with
       548 M4 and M6 tracks.
     - Register reads return on the response bus, the status write is
       16 bits, shared nets are routed once, S2's chains continue into S3,
       and the strip is sized from its tracks at about 24 um.
     - Global-route congestion of the top, with the strip's track use cut by
       cut: no overflow, at most 185 routes on 551 M4 tracks (33.6%) across
       the strip (runs/006).
   * - DR-12
     - medium
     - 4,000 um2 of cells and 2,247 um2 of SRAM on 80 x 180 um is 43%, not
       46%.
     - The slice outline is derived at 46% from the trial cell area, about
       80 x 170 um. At ``BANKS`` = 6 the same rule gives 80 x 137.7 um.
     - Floorplan check (``scripts/check_floorplan.tcl``), 46.08% starting
       utilization in the placed slice.
   * - DR-13
     - medium
     - After an event-queue overflow the walker keeps walking with an event
       missing and credits blocks that never ran until the next sync.
     - On overflow, events are discarded until the next sync, with a sticky
       flag.
     - ``+test=overflow`` (80 atoms at eight a cycle after a sync, the walk
       resumes at the next sync).
   * - DR-14
     - none
     - Record outputs were said to miss their 550 ps budget because the
       top's flops are clocked about 390 ps after the clock port.
     - None. Port budgets count from the mean clock arrival at the
       registers, so the insertion delay cancels. The port registers must
       lie within 50 ps of the mean, which the balanced top tree must meet.
     - ``signoff`` port skew and constraint checks, which pass on the routed
       top (runs/006).
   * - DR-15
     - none
     - The slice output budget was said to leave out the slice's own
       insertion delay.
     - None, for the same reason. The composition of the two levels is
       checked flat.
     - Flat timing script (``make own-checks``), run in both modes at the
       slow, typical and fast corners (runs/006, runs/007).
   * - R2-1
     - high
     - After an event-queue overflow every later interval takes the wrong
       packet's cycles, because cycle values keep flowing while events are
       discarded.
     - Cycle values decoded while events are discarded go to the
       unattributed-cycles register. The recovering sync closes the open
       interval with zero cycles and takes no value for it.
     - ``+test=overflow`` (a cycle-count packet decoded in discard after the
       overflow, exact intervals after the recovering sync).
   * - R2-2
     - high
     - After a core reset in mid-traffic the decoder cannot find a packet
       boundary, because nothing marks a packet start.
     - Header bytes have bit 7 set and payload bytes bit 7 clear. After a
       core reset the decoder drops bytes until a header and then events
       until the first sync.
     - ``+test=reset_minimum`` (core resets while the trace streams on,
       ending inside a packet at every payload byte of the four packets with
       payload), and the stray-bytes alignment test of ``+test=intervals``.
   * - R2-3
     - high
     - Top and slice both supply the initial 32 credits, 64 for a 32-entry
       queue. A drain with four-bucket blocks on four banks of one slice
       then overruns the queue.
     - The top's credit counters reset to 0. The slice returns exactly 32
       initial credits, four a cycle, after its sweep.
     - ``+test=credits`` (four-bucket blocks into one slice through a
       drain, the slice's queue overflow flag checked), Credit model.
   * - R2-4
     - high
     - A cycle count that follows a sync marks an event that no block
       consumes, so the value queue slips by one packet.
     - A marked sync closes the interval of the blocks walked before it,
       before the walk restarts. With no block walked, its value goes to the
       unattributed-cycles register.
     - ``+test=overflow`` (a marked sync right after reset). Marked syncs in
       the random traffic of ``+test=intervals``,
       ``+test=drain_backpressure``, ``+test=reset_alone`` and
       ``+test=reset_minimum``. How often such a sync follows no block is
       not counted.
   * - R2-5
     - medium
     - A core reset during a record frame leaves the host parsing at the
       wrong word.
     - After a core reset ``rec_valid`` stays low until the host sets
       ``CTRL.STREAM_EN``. The host discards any partial frame before it
       sets it.
     - ``+test=reset_alone`` (a core reset with the host holding each word
       of a drain frame and of a timestamp frame).
   * - R2-6
     - medium
     - A core reset can make an APB read return zero without an error,
       because the acknowledge and the read data are reset while the APB
       half has already sampled the acknowledge.
     - The core half's read-data holding register is left out of the core
       reset and is loaded only when a newly accepted request completes.
     - ``+test=reset_phase_core`` (a core reset in each ``clk`` cycle of a
       read, a completed read returning the value before the reset),
       four-state reset simulation.
   * - DV-1
     - medium
     - The plan took 80 x 170 um as the slice outline for a core area of
       13,581 um2. The core of that outline is 77.814 x 167.84 um, which is
       13,060 um2, so the plan's own cell area starts at 47.8% and the 8-bank
       synthesis after the scan swap (about 3,840 um2) at 46.6%.
     - The slice height is derived as the base's, from the 8-bank synthesis
       after the scan swap, with the core rounded to whole rows and the
       margin added. This gives about 80 x 172 um and an L of about
       363 x 405 um.
     - Floorplan check (``scripts/check_floorplan.tcl``) of the derivative's
       placed slice (``make b8-slice-place``): 80 x 172.26 um, 45.9%
       starting utilization.
   * - DV-2
     - medium
     - The derivative had ECO A and ECO B built into its RTL, while the
       requirements hold both back. A bucket at a count of 0xFFFFF0 that
       takes one update of 16 instructions reads 0x000000 in the approved
       format and 0xFFFFFF with ECO A, and no 8-bank build of the approved
       function existed.
     - The base function at ``BANKS`` = 8. Either ECO can be taken later by
       the same patches, and the spares are placed as in the base.
     - The derivative's benches against the base reference model at eight
       banks (``signoff run --only design,bench`` on
       ``signoff/tre_slice_b8.toml`` and ``signoff/tre_top_b8.toml``), which
       pass the 5 slice runs and the 12 top runs.
   * - DV-3
     - medium
     - With the ECO functions in the derivative, no bench could set a flag in
       banks 6 and 7 from zero within its time. Reads of the flags of all
       eight banks would return only zeros, and a swap of two flags would
       survive.
     - Gone with DV-2. If ECO A is taken on the derivative later, its slice
       bench must reach both carries in every bank at the pins, as the ECO
       slice bench does at six banks.
     - None needed while the derivative has no ECO.
   * - DV-4
     - low
     - The plan's slice size (28,606) was a placed count with taps, while the
       base's planned sizes are routed cells without taps and fill.
     - The plan states the estimate, and the planned size is counted as the
       base's, from the first routed database.
     - The derivative's size table (Specification, section "Derivative at
       eight banks").
   * - DE-1
     - high
     - Every top detailed route, repair route and ECO B route takes about
       24 GB and waits on one route lock. With the derivative's ECO revision
       in ``make signoff``, the locked work alone is 13,700 to 18,400 s and
       the pass 6.1 to 7.4 hours.
     - ``make signoff`` builds and signs off the base with its ECO revision,
       and ``make signoff-b8`` the derivative with its own, each about
       16,400 s and 18,000 s at ``-j3``. A release takes one pass of each.
       A second pass on the same build folder stops at once.
     - One pass of each target from a clean checkout with an empty build
       folder, with its stage times in runs/ (not run yet).
   * - DE-2
     - medium
     - The ECO bench patch expected ``STATUS`` 0xFC after every bank carries
       and wrote 0xFF03 as a write that clears no flag. At eight banks the
       flags read 0x3FC, and 0xFF03 clears the flags of banks 6 and 7. The
       reference model gives no cycle count for a walk, and at eight banks
       the held-slice walk passes the ECO rule's bound under the base rule
       too.
     - The masks and the carry watchdog are derived from ``BANKS``. The
       contended-slice walk is the case that tells the rules apart, at both
       bank counts, and the held-slice window at eight banks is lengthened so
       that the slice runs out of credits inside it.
     - ``+test=overflow`` of the derivative's ECO slice bench reads 0x3FC and
       clears each of the eight flags alone; the same bench with the
       six-bank masks fails at eight banks. Contended-slice walk 0.9860 in
       the derivative and 1.0000 in its ECO revision (Verification,
       "Derivative at eight banks").
   * - DE-3
     - medium
     - The ECO make rules named the six-bank ECO design files and
       configurations, so ``b8-`` ECO targets would synthesize six banks, and
       derivative/b8_bench.patch would not reach the ECO benches.
     - The derivative's ECO revision has design files and configurations of
       its own, its sources are the derivative's package and benches with
       the ECO patches applied after them, and the ECO scripts find every
       object by query at any bank count (the bank reset register that
       synthesis keeps is bank 4's at six banks and bank 6's at eight).
     - ``signoff run --release`` on ``signoff/tre_slice_b8_eco.toml``
       (run 012), and ``--only lock,design,bench`` on
       ``signoff/tre_top_b8_eco.toml``. The ECO top's equivalence waits for
       its ECO B.
   * - DE-4
     - medium
     - The released ECO slice kept one ECO-routed shape 18 nm from a clock
       wire on M3 where the tree's rule asks 36 nm, and the own check printed
       the count and exited 0.
     - The ECO route covers every ruled clock shape with an obstruction
       that carries the rule's extra spacing, in the route step that both
       ECO revisions share. The own check reads the router's patches and
       fails on a nonzero count.
     - The own clock-spacing check fails on the released ECO slice (1 shape)
       and passes on both ECO slices of run 012. Both ECO tops are still to
       be made with the route step's last change (run 012).
   * - DE-5
     - low
     - The plan put the ECO slice's +4.3 ps on the add-and-forward loop. It
       is bank 1's path from ``select_ex_reg`` to ``cycle_carry_q_reg``,
       captured on the ungated leaf about 44 ps early, while the loop kept
       +51.8 ps.
     - The plan names the carry-register path, and the derivative's first
       ECO placement reads it first.
     - The derivative's ECO slice, run 012: the carry path is the worst
       setup path at +31.8 ps (bank 3).

The review also corrected two budgets, and the Specification carries the
corrected figures. The walker loop's wire from the read pins to the address
pins is 110 to 130 um rather than 80 um, and the loop stays at about 650 ps.
The bank loop is about 600 ps.

ECO plan
--------

The ECO plan was reviewed after the RTL and the outlines were frozen, by
working cases through ECO A, ECO B and their budgets. No failing case was
found against ECO B's stall rule. The rows below were found and the plan was
changed.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 32 22

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Test or run
   * - ECO-1
     - medium
     - Carry flags at ``STATUS`` bits 1 to 6 put bank 0's flag on the clear
       sweep's busy bit. The base registers only ``reg_wdata[0]``, so no pin
       register exists for a write 1 to clear of the flags, and the top's
       nets to ``reg_wdata[15:1]`` were never timed because the slice views
       gave those pins no arcs.
     - Flags at bits 7 to 2 for read and write 1 to clear. Six new pin
       registers for ``reg_wdata[7:2]`` on the status-write register's clock
       leaf and scan chain, counted as added. The ECO top is timed with the
       ECO slice's views.
     - ECO slice bench (``+test=overflow``: status reads during the sweep
       and after a carry, each flag cleared alone, a carry in the clearing
       cycle). Port skew and flat timing of the ECO revision, scan shift
       through its chains (``make own-eco-checks``).
   * - ECO-2
     - low
     - A slice-bench run to both carries was put at about 210,000 issues.
       One bucket takes at most one update a cycle, so each carry needs about
       1,050,000 updates from zero.
     - A unit bench of the patched bank with its memory preloaded near both
       limits, and a formal proof of the bank pipeline on SymbiYosys with
       z3.
     - ``make eco-bank-bench``, ``make eco-proof`` (Verification chapter).
   * - ECO-3
     - low
     - The 1.5% limits were taken from placement counts (23,636 and 48,640
       instances). The routed top has 47,645 cells, so 720 cells added and
       moved would pass 729 at 1.51%.
     - The limits are counted on the routed base database that the
       ``[frozen]`` table names, without taps and fill: 365 in the slice and
       714 in the top.
     - Goals on ``cells_added + cells_moved`` in ``signoff/tre_slice_eco.toml``
       and ``signoff/tre_top_eco.toml``.

Front-end repair
----------------

Two faults of the front end were found at the top's ports on the ECO
revision at both bank counts: a walk error put the decoder into discard after
the walk had already recovered at a later sync, and clearing ``CTRL.ENABLE``
cleared the spreader in the middle of a closed interval's issue. The repair
(Specification, sections "Trace decoder", "Block walker and map" and "Cycle
spreader"; Interface, section "Block map") was reviewed by one reviewer who
had the requirements, the documents, the RTL change and the bench, and worked
cases cycle by cycle through the RTL and in simulation: a disable while
stalled, ``CTRL.ENABLE`` set again while still stalled, a disable on the edge
of an interval close by a marked block, a sync or the 32-block limit, a
disable with the interval buffer wrapped and with intervals in the divider, a
second disable, a core reset during each, scan shift, the four-state reset,
ECO B's group hold against the new clock-gate enable, and a walk error
followed by trace that fills the event queue. No fault of the RTL was found.
The findings below hold.

.. list-table::
   :header-rows: 1

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Test or run
   * - FE-1
     - medium
     - No bench run disables while the slices hold the walker, sets
       ``CTRL.ENABLE`` again while the walker's clear is still pending, or
       disables while a closing step waits behind a stall. Four mutants of
       the repair (the clock-gate enable back to ``!stall || clear``, no
       pending clear, no room mask while the clear is pending, the drop
       applied before the step of the same edge) pass all twelve runs.
     - A bench test that clears ``CTRL.ENABLE`` while drains and walks into
       the drained slice leave it short of credits, sets it again while the
       drain still holds the slice, and aims clears at closing steps.
     - ``+test=disable_stalled``. It catches the first and the last mutant.
       The other two pass every run, because no stimulus at the ports holds
       the walker from the write of 0 to the write of 1 (Verification
       chapter).
   * - FE-2
     - low
     - The RTL change after the freeze had no run record, and the README
       still gave the databases of runs 010 to 012 as current, which predate
       it. ECO B names the new reset register, so it cannot be made on those
       databases.
     - Run 013 records the change, the rebuilt layouts and their sign-off,
       and the README's status names what is rebuilt and what is not.
     - Run 013.
   * - FE-3
     - low
     - Interface, "Block map", no longer says when the spreader is empty
       after a clear. In ``+test=disable_spread`` groups reached the
       distributor 42 cycles after the clear, and while the slices hold the
       walker this lasts as long as the stall.
     - The bound is given: the last update of a closed interval leaves the
       top at most 46 cycles after the clear reaches the walker, not counting
       stalled cycles, and the host's drain after a clear is stated.
     - The bench's settle check after every write of 0 to ``CTRL``
       (Verification chapter).
   * - FE-4
     - none
     - A walk error followed by 96 atoms at eight a cycle overfills the event
       queue behind the dropping walker, so ``STATUS.EVENT_OVERFLOW`` is set
       where the decoder's discard used to prevent it.
     - None. A full event queue is handled as in any other stream
       (Interface, "Where requests meet"), the unattributed cycles come out
       exact (5,489 = 5,000 + 489 in the reviewer's case) and the walk
       resumes at the next sync.
     - ``+test=overflow``, ``+test=late_walk_error``.
