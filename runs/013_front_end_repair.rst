Front-end repair, the IR-drop basis and the rebuild of every level
===================================================================

This run mends two faults of the top's front end, which all four products
share, restores an exact check of ``STATUS.TIMESTAMP_DROP``, sets the macro
power that IR drop is analysed with, and rebuilds every level from
synthesis on a new machine with an empty build folder.

Walk error after the walk had recovered
---------------------------------------

The decoder took its discard state on the walker's registered walk-error
pulse and cleared its ``run`` and ``pending`` state on it, however late the
pulse came. The walker reaches a failing event any number of cycles after it
was decoded whenever it is behind (fall-through chains, credit stalls, a full
interval buffer), so a sync that the decoder had admitted after the failing
event, and at which the walker had already restarted, lost the trace behind
it. The walker already drops events up to the next sync itself, so the pulse
was taken off the decoder's admission (c487c34). The new bench test
``late_walk_error`` (in the run ``+test=overflow,late_walk_error +seed=3``)
walks 400 fall-through blocks before the error:

.. list-table::
   :header-rows: 1

   * - ``late_walk_error``
     - RTL before the repair (fe5373d)
     - RTL after (c487c34)
   * - ``BLOCK_COUNT``
     - 406 (expected 416)
     - 416
   * - unattributed cycles
     - 12,000 (expected 5,000)
     - 5,000
   * - cycles drained
     - 6,000 (expected 13,000)
     - 13,000
   * - bench
     - ``BENCH FAIL``, 26 buckets differ
     - ``BENCH PASS``

Clearing ``CTRL.ENABLE`` in the middle of a closed interval
-----------------------------------------------------------

``CTRL`` written 0 cleared the whole spreader (interval buffer and result
queue pointers, divider, issue, part, share and group registers), whatever
point the issue of a closed interval had reached, so a closed interval
reached the buckets in part. The spreader is now cleared only in reset. A
disable drops the open interval's blocks from the interval buffer, after the
step of the same edge, and the spreader goes on issuing the closed intervals
as credits allow. The walker and spreader clock therefore stays stopped
while the walker is stalled in a disable too, and a disable that the stopped
clock did not see is kept for the walker's next edge, with the walker held
off the event queue until then. Intervals closed before the clear are
applied whole (Interface, "Block map"). The test ``disable_spread`` (in the
run ``+test=intervals,disable_spread +seed=12``) clears ``CTRL`` while
32-block intervals closed by the limit are being spread:

.. list-table::
   :header-rows: 1

   * - ``disable_spread``
     - RTL before the repair (fe5373d)
     - RTL after (c487c34)
   * - instructions drained after 325 blocks
     - 17,856 (expected 20,480)
     - 20,480
   * - instructions drained after 104 blocks
     - 3,712 (expected 6,144)
     - 6,144
   * - bench
     - ``BENCH FAIL``
     - ``BENCH PASS``

ECO B's patch and script follow the new clock-gate enable: the group
register is held while stalled outside reset, and the script takes the
output of the new reset register ``u_front.core_reset_reg``.

Drop flag
---------

The check of ``STATUS.TIMESTAMP_DROP`` had become "not set without drops"
once the flag had been cleared. The reference model now counts the records
dropped since the flag's last clear or core reset, and the bench requires the
flag to equal that count being nonzero. On a copy of the RTL whose flag never
sets again after a clear the bench fails 13 of 16 items (``timestamp queue
full: STATUS.TIMESTAMP_DROP 0 with 53 records dropped since its last
clear``), and 12 of 16 on one that sets only at the second drop; the bench
before the change passed the first copy.

IR-drop basis
-------------

No configuration gave a macro power, so each macro carried only what its
Liberty view gives. On the rebuilt base slice's drains workload the sign-off
power run reads 5.51 mW for each bank SRAM (two clock pins of 1.345 pJ an
edge, and 0.129 mW of leakage), above the 2.0 mW of the specification. A map
SRAM has one clock pin, 2.82 mW. Every configuration now adds 1.2 mW to each
``fakeram7_2048x39`` and nothing to each ``fakeregfile_128x64``.

Rebuild from an empty build folder
----------------------------------

The machine was new, with an empty build folder, so every level was rebuilt
from synthesis with the front-end repair and with the clock-tree step's SRAM
tap rule of run 012. The passes were ``make signoff SIGNOFF_JOBS=4`` and
``make signoff-b8 SIGNOFF_JOBS=2`` in one build folder, side by side, after
the slices had been built by ``make slice-gds b8-slice-gds``. Three faults of
the way they were run cost about two hours, and none is a fault of the
design:

* A flow setting for the tops' route threads was first added to
  flow/settings.tcl while the slices were being built. Every slice stage
  hashes that file, so the slices were built again from synthesis, and once
  more when the setting moved to the top's settings (17bc74a). The base
  slice's second build gave +50.7 ps of setup at SS against +52.3 ps in the
  first from the same inputs, so its detailed route does not repeat exactly
  under a different load.
* ``make b8-eco-top-synth b8-eco-slice-synth`` in one command line starts two
  sub-makes of the derivative, which both wrote build/b8/eco/src and left it
  with one file. The ECO steps of the derivative's pass then failed on the
  missing sources. Only one ``b8-`` goal may be given to one make.
* The first base pass ran at ``-j2`` and left the top's chain waiting behind
  the ECO slice and the slice's sign-off; it was stopped and started again
  at ``-j4``.

The top's detailed route takes eight threads now (flow/top/settings.tcl), one
route at a time under the route lock, and the derivative's top routes were
held off the lock while the base top's chain ran. The derivative's ECO A was
stopped at 17:55 when the machine had 4 GB free beside the base top's route
(18.6 GB), the two ECO A runs (10.1 and 12.3 GB) and the derivative's clock
tree.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Stage reached
     - Setup, SS (ps)
     - Hold, FF (ps)
     - Cells
     - Power, TT
     - IR drop
     - Sign-off
   * - base slice
     - GDS
     - +50.7
     - +9.5
     - 24,343
     - 40.8 mW
     - 0.39%
     - SIGNOFF PASS, 29 checks
   * - derivative slice
     - GDS
     - +74.3
     - +6.3
     - 30,725
     - 52.3 mW
     - 0.37%
     - SIGNOFF PASS, 29 checks
   * - base top
     - detailed route; the repair stopped on DRT-1231 and runs again
     - +10.5 at global route
     -
     -
     -
     -
     - not run
   * - derivative top
     - global route
     - +16.8 at global route
     - +14.8 at global route
     -
     -
     -
     - not run
   * - base ECO slice
     - GDS
     - +5.6
     - +9.4
     - 274 added and renamed of 365
     - 40.8 mW
     -
     - SIGNOFF PASS, 30 checks

The slices' runs (runs/excerpts/013_tre_slice_signoff.txt and
013_tre_slice_b8_signoff.txt) were made again by hand after the passes'
own runs had stopped at ``power`` and ``ir`` on a macro power entry of 0,
which the command does not take; the entry is gone and its reason kept as a
comment (b69065f). Their worst hold at FF is the derivative's
``reg_sel_in_reg`` port register (+4.8 ps in the flow's report, +6.3 ps in
sign-off), and every bank SRAM pin of the derivative holds +11.4 ps or more,
with the tap rule. The base slice's bank SRAMs read 33.1 mW of the slice's
40.8 mW, the derivative's 44.1 of 52.3.

The derivative's pass stopped its top at the route lock by design, and its
ECO A for memory, so it ended with its ECO steps and its top's sign-off
failed (10,898 s at ``-j2``). Neither pass is a release pass.

The base top's detailed route at eight threads took 5,077 s beside the other
runs and ended with no marker and no antenna violation (12,699, 1,422, 833,
16, 1 and 1 markers after its first six iterations). On the extracted
parasitics the repair found 75 setup endpoints (worst -15.1 ps against its
10 ps margin, at ``u_rec_out.spare_data[42]_reg/D``) and 42 hold endpoints
(worst -1.9 ps), and mended them with 70 threshold swaps and 100 hold
buffers: 174 cells new or changed, 327 nets to route again. Its detailed
route then stopped in its third iteration (65 markers left) on a pin of a
net that the repair had not changed::

    [ERROR DRT-1231] Pin u_distributor.upd_cycles\[243\]_reg/SE does not have access point
    Error: repair.tcl, 127 DRT-1231

The repair step now takes such a net's wires out and routes again, up to
three attempts, as the ECO route does (38c3da0). The repair was started
again with it and had not ended when this record was written, so the base
top has no repaired database, no final reports and no sign-off in this run,
and ECO B was not made. The base pass ended after 11,496 s at ``-j4`` with
the top's and the ECO top's runs failed for it.

ECO A on the rebuilt base slice
-------------------------------

ECO A added 262 cells on the rebuilt slice (48 spares used, 12 spare flops
renamed, none moved, 575 nets routed), as on run 010's slice. Its route
reported markers while the clock-rule obstructions were in place. The first
attempt stopped on a pin without access (``net659``), the second left 396
markers, and the third ended where it started, 396 markers from its fifth
iteration to its 64th (9,557 s in all)::

    eco: attempt 1 left a pin without access, 1 nets routed again: net659
    eco: attempt 2 left 396, 163 nets routed again: net528 _02829_ ...
    eco: 396 routing markers left after 3 attempts, listed in eco_drc.rpt

.. list-table::
   :header-rows: 1

   * - Marker
     - Count
   * - metal spacing
     - 329
   * - end-of-line keep-out
     - 37
   * - short
     - 25
   * - cut spacing table
     - 4
   * - end-of-line spacing
     - 1

248 of them are on M4 and 108 on M5, and 127 name one or more of the 568
obstructions. The script then takes the obstructions out and writes the
database. On that database the sign-off's own router check finds no marker,
and the own clock-spacing check finds no ECO-routed shape closer to a clock
wire than its rule::

    clock spacing: 575 clock shapes under the rule, 34750 shapes of 726 routed nets (1761 patches among all), 0 closer than the rule
    clock spacing: PASS

The wires are the same, so every marker depended on the obstructions. The
script counts them as it counts real ones, so it spent two more attempts on
them. The ECO slice gives SIGNOFF PASS (30 checks, with ``frozen``,
``equiv``, ``goals`` and ``record``): setup +5.6 ps at SS, hold +9.4 ps at
FF, 274 cells added and renamed against the limit of 365.
