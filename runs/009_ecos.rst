ECO A and ECO B on the routed databases
=======================================

Both ECOs were made by their scripts (``eco/eco_a.tcl`` on the routed slice,
``eco/eco_b.tcl`` on the repaired top) on the databases of the clean rebuild
of run 008, with placement and the clock tree held. The patched RTL
(``eco/eco_a_rtl.patch``, ``eco/eco_b_rtl.patch``) was synthesized by the base
flow's synthesis script for the equivalence check: the ECO slice to 21,295
cells and 4,056 flops (base 21,305 and 4,038), the ECO top to 44,851 cells
and 7,721 flops (the same flops as the base).

ECO A
-----

Each bank takes the forwarded word's bit 23 and bit 63 from its three
sources with an ``OA222`` (inverted), and a field carries out exactly where
that bit is 1 and the sum's bit, read at the EX register's input, is 0,
because the addend is narrower than the field. The count's carry, gated by
``rd_kill``, is ORed into the 24 count bits in front of their EX registers.
The cycle carry of a written update goes to the bank's first spare flop,
which takes the name ``cycle_carry_q_reg``, and the flag to the second
(``carry_flag_reg``). Six new pin registers on the status-write register's
clock leaf follow it on its scan chain. The flags reach ``STATUS`` bits 7:2
through one ``AO21`` each in front of the response register.

The router met markers that the base route never had, and each attempt
removed a cause:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Script
     - Markers left
     - Cause found
   * - 1
     - as first written
     - 106 after 64 passes
     - the session routed without the base's layer ranges (M2 to M6, clocks
       M4 to M6), and the spare flops' renaming marked their clock leaves as
       changed
   * - 2
     - layer ranges set, renamed cells matched by their former names
     - 97 after 64 passes, at all 18 nets of the clock tree's non-default
       rule
     - the router reads those wires back with markers against the rails at
       every clock buffer and gate, where its own routing of them had none
   * - 3
     - rule lifted while routing, nets with markers routed again from
       scratch (four attempts)
     - 74, on M2 at the six-input ``OA222`` pins and at new cells abutting
       old ones
     - pin-dense new cells, and no free site beside them
   * - 4
     - ``OA22`` and ``OA21``, one free site beside new cells
     - 45, at the spare inverters on the SRAM read pins, the one six-fold
       count driver and the long status nets
     - new loads on the SRAM's pin nets and crowded spare clusters
   * - 5
     - the read data's own inverters reused, two count drivers, the status
       inverter beside its register
     - 13 at seven spots, the same through three reroutes
     - cells beside the seven spots
   * - 6
     - two free sites beside new cells, markers left to sign-off (250a2d1)
     - 35, reported and left to sign-off, whose routing, DRC and LVS checks
       pass on this database (DRC on 36 of the die's 112 windows)
     - not found; the markers lie beside new cells
   * - 7
     - the timing and slew fixes below (4a270dc)
     - 31 after 64 passes, reported and left to sign-off, whose routing, DRC
       and LVS checks pass
     - as for attempt 6; nine of the markers are shorts in the router's
       report, most on bank 3's new status inverter net. Sign-off's DRC ran
       on 36 of the die's 112 windows of 10 um, drawn by the tool, and its
       LVS traces metal to the cells' pins, so neither shows that these
       markers are false. The router's own report stands until it is clean
       (run 010).

Attempt 6 routed, but missed setup, hold and slew at sign-off (below).
Attempt 7 removed each cause:

.. list-table::
   :header-rows: 1

   * - Miss at attempt 6
     - Cause
     - Fix in attempt 7
   * - setup -35.4 ps on 48 count bits
     - three gates after the count's top sum bit: the carry ``NOR2`` (a
       spare), an ``AND2`` with the kill that drove twelve bits, and the
       ``OR2``, 164 ps in all
     - the kill joins the forwarded top bit ahead of the adder (``OAI21``
       and a spare ``NAND2``), so that one ``NOR2x2`` (SLVT) per twelve bits
       follows the sum bit, then the ``OR2`` (SLVT)
   * - hold -56.2 ps at the six pin registers, and no port buffer
     - the registers took ``reg_wdata[7:2]`` straight from the pins
     - a ``BUFx2`` at each pin, and hold repaired on those nets alone with
       every other net held (30 buffers)
   * - slew 0.61 ns at the status ``AO21`` inputs
     - one ``NOR2xp33`` drove the six status gates
     - ``NOR2x2``
   * - slew 0.50 ns on the reset tree
     - six spare inverters across the slice loaded the reset register's own
       output
     - each bank's flag reset comes from a new inverter or buffer on the copy
       of the reset tree that passes nearest the bank with slew under 240 ps
   * - slew 0.50 ns at the flag clears
     - an ``OR3x1`` drove the six clear gates across the slice, and each pin
       register's output ran to its bank
     - ``OR3x4``, and each clear gate beside its pin register with a
       ``BUFx4`` across the slice

Before routing, the placement estimate of attempt 7 showed the count loop at
+48.7 ps and no slew miss. The route took 33 minutes at four threads, with
two restarts on ``DRT-1231`` (``net709``, ``net2159``)::

    eco: 256 cells added, 0 moved, 0 resized, 48 spares used, 551 nets to route
    eco: attempt 1 left a pin without access, 1 nets routed again: net709
    eco: attempt 2 left a pin without access, 1 nets routed again: net2159
    eco: 31 routing markers left after 3 attempts, listed in eco_drc.rpt

The add-and-forward loop, before and after the ECO, at SS on extracted
parasitics:

.. list-table::
   :header-rows: 1

   * - Path
     - Base (run 008)
     - Attempt 6
     - Attempt 7
   * - ``select_memory_reg`` to ``ex_data`` (worst count bit)
     - +62.3 ps
     - -35.4 ps
     - +51.8 ps
   * - worst endpoint of the slice
     - +62.3 ps (the loop)
     - -35.4 ps (the loop)
     - +5.5 ps (``cycle_carry_q_reg`` of bank 1, off the loop)

The worst path of attempt 7 ends at a carry register, from the cycle sum's
top bit through the three spare gates of the carry. It is off the loop, and
its capture clock, the ungated leaf of the spare flops, comes 44 ps before
the launching register's.

Every attempt also stopped once or twice on ``[ERROR DRT-1231] Pin ... does
not have access point`` on the scan enable of a flop that the ECO did not
touch and that no new cell abuts, and went on after that net's wires were
taken out. Each attempt costs 10 to 15 minutes, because the router's first
three passes visit the whole slice even when only the ECO's nets are open.

ECO B
-----

The group after the edge is the register's own output while the group is
held, and its input otherwise, built for the group's valid bit, the four slot
valid bits and the eight slice bits. Each slice's takes of the next group are
decoded and compared, as at least one, two, three or all four slots, with the
low two bits of its next credit count while the upper bits are zero. The six
gates of the old rule lost their load and were swept.

Attempt 1 took the held condition from the walker clock gate's enable net,
hung 26 new loads on it, and built the rule from minimum-size gates placed
beside registers up to 36 um apart. Its stall path missed by 683 ps at
sign-off (below), although its placement estimate had shown +134 ps. Attempt
2 (b9d6803) removes each cause:

.. list-table::
   :header-rows: 1

   * - Cause in attempt 1
     - Attempt 2
   * - the enable net starts at the clock gate's ``NAND2x1`` 70 um west of the
       group register, and its 27 loads gave 496 ps of slew
     - the held condition is formed again beside the group register from the
       stall register's output and the copy of ``clear`` that passes nearest,
       by two ``OR2x2`` (SLVT), one for each side of the thirteen selects
   * - the credits were compared bit by bit near the stall register, after
       the takes, in five levels
     - each slice's "below one, two, three" flags and the OR of its upper
       four bits are formed beside its counter, so that the latest count bit
       (bit 5, about 1.28 ns) meets only an ``OR4``, an ``OA22`` and the final
       ``NAND3``
   * - ``OR5`` of the shortfalls and an inverted core-ready
     - ``NAND3`` of two ``OA22`` and core-ready itself
   * - minimum-size gates, placed beside far registers
     - the takes beside the group register, the rule beside the stall
       register, drivers of two and SLVT on the path

The script added 103 cells, used 20 of the top's 34 spares, moved and resized
none, swept the same 6 gates and routed 189 nets again. The route took 31
minutes at four threads with no second attempt::

    eco: 103 cells added, 0 moved, 0 resized, 20 spares used, 189 nets to route
    [INFO DRT-0199]   Number of violations = 309.     (pass 0)
    [INFO DRT-0199]   Number of violations = 33.      (pass 1)
    [INFO DRT-0199]   Number of violations = 23.      (pass 2)
    [INFO DRT-0199]   Number of violations = 0.

A scratch route of the same script with attempt 6's ECO slice views gave the
same counts and +22.0 ps at SS, the base top's worst path, with the stall
register off the worst list.

Sign-off of the ECO revision
----------------------------

Attempt 6's ECO slice failed sign-off on slack, electrical and record
(27 passed), and attempt 1's ECO top was judged only with
``--only equiv,frozen,goals,slack``, which failed on slack. Their causes are
given above. Attempt 7 of ECO A and attempt 2 of ECO B pass, each run whole
with ``--record`` and then with ``--release``, with ``signoff/pending`` empty:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Run
     - Verdict
     - Excerpt
   * - ``tre_slice-eco``
     - ``--record``
     - SIGNOFF PASS, 29 passed
     - runs/excerpts/tre_slice_eco_signoff.txt
   * - ``tre_slice-eco``
     - ``--release``
     - SIGNOFF PASS, 30 passed
     - runs/excerpts/tre_slice_eco_release.txt
   * - ``tre_top-eco``
     - ``--record``
     - SIGNOFF PASS, 30 passed
     - runs/excerpts/tre_top_eco_signoff.txt
   * - ``tre_top-eco``
     - ``--release``
     - SIGNOFF PASS, 31 passed
     - runs/excerpts/tre_top_eco_release.txt

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO slice
     - ECO top
   * - worst setup, SS
     - +5.5 ps (carry register of bank 1)
     - +22.0 ps (the base's decoder path)
   * - worst hold, FF
     - +11.0 ps
     - +8.3 ps
   * - cells added and moved (limit)
     - 268 (365): 256 new cells and the 12 renamed spare flops, none moved
     - 103 (714), none moved, 6 swept
   * - nets routed again
     - 580
     - 225
   * - placed cells
     - 24,591
     - 47,802
   * - port skew, SS
     - 9.8 ps
     - 21.6 ps
   * - static IR drop, worst rail
     - 0.39% (VSS)
     - 1.43% (VDD)
   * - power, TT
     - 40.8 mW (``+test=drains``)
     - 194.0 mW (``+test=workload``)

The base was judged again with ``--release`` after the top bench gained the
contended-slice case. The slice gave SIGNOFF PASS (29 passed). The top's
first run passed every check but ``record``, because ``runs/signoff.csv`` had
no row for the new figure ``bench_contention_blocks_per_cycle``.
``signoff run --record --only bench,record`` added it (0.9719), and the next
``--release`` run gave SIGNOFF PASS (30 passed,
runs/excerpts/tre_top_release.txt).

Equivalence with the resynthesized patched RTL, the frozen placement, clock
tree, outline and pins, routing, DRC, LVS, the benches, coverage, mutants and
gate-level simulation pass at both levels. The ECO top's bench prints
``contention_blocks_per_cycle`` 1.0 and ``held_blocks_per_cycle`` 0.9544
(doc/verification.rst).

The stall path, base and ECO revision, at SS on extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Revision
     - Slack at ``stall_reg/D``
     - Worst path
   * - base (run 008)
     - +63.1 ps
     - ``group_slice[3]_reg``, the credit adder and the old rule's six gates
   * - ECO, attempt 1
     - -683.2 ps
     - ``clear_reg``, the clock gate's enable net and the new rule in ten
       levels
   * - ECO, attempt 2
     - +68.2 ps
     - ``group_slice[3]_reg``, the credit adder and the core-ready term into
       the new ``NAND3``

The figures come from ``report_checks -to u_distributor.stall_reg/D`` on
each final database with its SPEF at the slow corner. In attempt 2 the new
rule is no longer the stall register's worst input.

The own checks of the ECO revision (``make own-eco-checks``, on the
databases above) pass:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, func, SS
     - setup +5.6 ps (inside a slice), +22.0 ps (top), +154.2 ps (across the
       levels); hold +29.4 ps
   * - flat timing, func, FF and TT; shift at SS, FF and TT
     - hold +8.3 ps at FF; every setup and hold slack positive
   * - scan shift
     - 0 of 133,848 samples wrong (slice), 0 of 790,317 (top with the four
       ECO slices, the six new pin registers on their chains)
   * - four-state reset
     - pass at both levels
   * - SLVT share
     - slice 11.79%, top 6.14%, whole 9.94%
   * - IR drop of both levels added
     - VDD 0.341% + 1.433% = 1.774%, VSS 0.390% + 1.289% = 1.679%

``make signoff`` on a clean checkout at 8cc6e0d, with the build folder of
the clean rebuild and the ECOs, rebuilt nothing (every stage's inputs were
unchanged in content), ran ``signoff run`` whole on the base slice and top
and the ECO slice and top (SIGNOFF PASS each, 28, 29, 29 and 30 passed, with
``lock`` not applicable because that checkout has no lock to compare) and
every own check of both revisions, and ended with "make signoff: every step
passed" (runs/excerpts/make_signoff_both.txt).
