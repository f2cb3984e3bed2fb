The top's fix in rounds, judged on each round's own extraction
==============================================================

``make signoff`` at d16ac37, built from a clean checkout on two other
machines, failed on the base top and its ECO revision, on items that no
pending row covers:

* slew at SS in both modes: ``_42363_/Y`` 322.5 ps and ``_42378_/Y``
  322.3 ps against 320 (the ECO top: 335.5 and 322.9 ps);
* hold at FF in both modes: -0.51 ps, from
  ``u_front.u_spreader.group_cycles[70]_reg/QN`` to
  ``u_distributor.upd_cycles[310]_reg/D``, one endpoint of 16,335 (the ECO
  top: -0.51 ps on the same path).

On this machine the same commit had passed with hold +0.5 ps at FF
(run 016). The fix stage mended only slew and capacitance, at a 10% margin,
on the parasitics of the repaired top, and routed its changes without
judging the result again. The repair stage's hold margin was spent before
the repair routed every net again, so nothing held the hold slack above
zero, and nothing showed whether the fix's own route had met the slew
limit.

This run rebuilt every level of the base and its ECO revision from an
empty build folder on this machine, with ``make signoff`` on the working
checkout. The first two invocations were stopped in the fix stage, as told
below; the third, at cb59831, went on from the stages already built, whose
inputs had not changed. Every figure here is from this run's databases.
The commit that records this run changes flow/top/fix.tcl's comments only
(so the fix stage's key changes and make would run its rounds again), and
documents; the pass was not run again at it.

The rounds
----------

The fix stage now runs in rounds (``fix_rounds`` in flow/top.mk,
flow/top/fix.tcl). Each round extracts its input in a session of its own
and holds it against a guard: the worst slew and capacitance slack at
least 3% of the limit at that pin, and setup and hold at least 2 ps, in one
session with the slow and fast corners loaded. A round within the guard
writes nothing, and its input is the stage's result. A round outside it
repairs slew and capacitance at 10%, upsizes each driver still over 90% of
the slew limit to the next stronger cell of its function, Vt and kind,
repairs setup at 5 ps if setup missed, and hold at 5 ps, and routes the
changed nets by the ECO routine (old cells locked, clock wires held with
their rule's obstructions, markers fail the stage). Its database is the
next round's input. A fourth round that still misses stops the stage:
with no round left, the guard ended the stage with exit 1 on the repaired
top (runs/excerpts/017_fix_guard_stop.txt). ECO B now writes
``eco.odb``, and the same rounds run on it with the ECO slice's views,
whose register-data inputs carry ECO A's new buffers.

The repaired base top, extracted, read 324.9 ps of slew at ``_42363_/Y``
(an INVx4 on ``reg_wdata[4]``), hold +0.49 ps and setup +3.09 ps in that
session. Three forms of the round were run on it:

.. list-table::
   :header-rows: 1

   * - Form
     - Round 1's changes
     - Round 2's reading
     - Outcome
   * - 574774c: repair at 20% slew and capacitance, hold at 6 ps; guard
       10%, 3 ps
     - 15 buffers in 27 nets, 3 cells resized, 10 hold buffers; route
       1,354 s, no marker
     - setup -67.2 ps at ``u_front.u_spreader.position_q[11]_reg``: a new
       BUFx16f (``wire8426``) on a register's fanout of 66 gave its far
       load a 216 ps edge once routed
     - stopped
   * - e49968d: repair at 10%, hold at 5 ps; guard 3%, 2 ps
     - 1 buffer, 4 hold buffers; route 1,457 s, no marker
     - hold +5.11 ps; slew still 324.9 ps at ``_42363_/Y``: repair_design
       had counted the pin and left its driver as it was
     - stopped
   * - cb59831: as e49968d, with the upsizing
     - ``_42363_`` and ``_42383_`` INVx4 to INVx5, ``place3954`` BUFx4 to
       BUFx5, 1 buffer, 4 hold buffers; route 1,439 s, no marker
     - slew 10.9% under the limit, capacitance 22.7%, setup +3.10 ps, hold
       +5.11 ps: within the guard (80 s)
     - the stage's result

The repair's STA keeps the old parasitics of a net that it splits and has
none for the new nets, so it cannot see what its changes do to slew or
setup; only the next round's extraction can. The multi-corner session's
setup (+3.10 ps) is lower than the one-corner final report's (see below).

ECO B started from the fixed top and added 103 cells (20 spares used
besides), moved none, swept the five gates of the base stall rule, and
routed to no marker in its first attempt (287, 31, 29, 0) in 1,103 s. The
rounds' first reading of its database, with the ECO slice's views, was
within the guard (slew 10.9% under the limit, setup +2.79 ps, hold
+5.11 ps; 74 s), so the ECO top's result is ECO B's database. ECO A on
the slice routed to no marker in its first attempt (949 s).

Sign-off
--------

``make signoff`` ended with "every step passed" (7,659 s at ``-j3`` for
the third invocation; runs/excerpts/017_make_signoff.txt). The lock check
passed on each configuration, since the checkout lies beside the locked
limits.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, SS (ps)
     - Hold, FF (ps)
     - Worst slew, SS (ps)
     - Power, TT (mW)
     - Sign-off
   * - base slice
     - +52.3
     - +9.4
     -
     - 40.8
     - SIGNOFF PASS, 29 checks
   * - base top
     - +11.7
     - +5.1
     - 285.2 (``_57818_/A1``)
     - 196.3
     - SIGNOFF PASS, 30 checks (runs/excerpts/017_tre_top_signoff.txt)
   * - ECO slice
     - +8.1
     - +9.4
     -
     - 40.8
     - SIGNOFF PASS, 30 checks, 274 of 365 cells
   * - ECO top
     - +11.9
     - +5.1
     - 285.2 (``_57818_/A1``)
     - 196.5
     - SIGNOFF PASS, 31 checks, 103 of 724 cells
       (runs/excerpts/017_tre_top_eco_signoff.txt)

The worst hold at FF in both tops is now the front end's map write data
into the low map SRAM (``u_front.map_wdata_q[3]_reg`` to
``u_front.u_map.u_low/wd_in[3]``). The record check passed on every
configuration without ``--record``.

Own checks, all passing: flat timing over both levels in both modes and
three corners (base worst setup +11.7 ps, hold +5.1 ps; ECO revision
+8.2 ps, +4.9 ps), scan shift and X propagation at both levels, SLVT share
(base 8.33% at the top and 10.30% flat; ECO 8.49% and 10.70%), the
channels (7, at most 12.0 um), IR drop with both levels added (base
1.771% VDD and 1.677% VSS; ECO 1.773% and 1.679%), and clock spacing on the
ECO levels (0 of 18,448 shapes in the slice, 0 of 8,265 in the top).

The slices' figures differ from run 014's (setup +52.3 against +50.7 ps
in the base slice, +8.1 against +10.8 ps in the ECO slice) at the same RTL
and scripts, on a different machine; the top's repaired database also read
324.9 ps at ``_42363_/Y`` here, against 329.8 ps in run 015.

Not done in this run
--------------------

* The derivative (``make signoff-b8``) was not built again. Its tops of
  runs 015 and 016 come from the fix stage as it was before the rounds,
  and their sign-off stands for those databases only; built now, its top
  would go through the rounds, and its setup of +1.7 ps at SS lies under
  the guard's 2 ps.
* The pass ran on the working checkout, not on a separate clone, and in
  three invocations, the first two stopped by hand in the fix stage.
* How the two other machines' routes came to differ from this machine's
  was not looked into. The rounds judge whatever route the machine makes.
