Release 1.0.1: rebuild time, lock and ECO A's route
===================================================

Release 1.0 was rebuilt once by ``make signoff`` from a clean checkout of
4e9cfce with an empty build folder, at four threads and ``-j1``. Every figure
that the README gives for both revisions came out the same, but the pass took
25,758 s (7.2 h), and the two base sign-off runs failed on ``lock`` because
the lock then held the derivative's limits files as well. ECO A's route left
31 router markers. This run fixes the three.

Rebuild time
------------

``make signoff`` now runs independent steps side by side at ``-j3``, each
OpenROAD session and sign-off run at four threads: the base slice's sign-off
beside the top's build, ECO A beside the top's route, the base top's sign-off
and own checks beside ECO B, and the derivative's levels beside both. A top's
detailed route takes about 24 GB, so one holds a lock file
(build/.top_route.lock) and the others wait for it. A sign-off run's exit
status goes to a file instead of failing its step, so that the runs after it
go on, and the summary reads every status. ``make signoff-b8`` does the same
for the derivative alone.

Stage times of this session's pass, from an empty build folder, at four
threads:

The session's runs were started by hand through the same make targets,
several at a time, so the times below include waiting for cores and, for
a quarter of an hour, a stopped derivative slice route while memory was
short. The repair stage of the base top ran twice, because a second make
started it while the first was running (its log was overwritten, the first
run's check of the log failed, and its database was deleted).

.. list-table::
   :header-rows: 1

   * - Stage
     - Base slice (s)
     - Base top (s)
     - ECO slice (s)
     - ECO top (s)
   * - synthesis
     - 25
     - 51
     - 20
     - 46
   * - floorplan, grid, placement
     - 78
     - 831
     -
     -
   * - clock tree
     - 72
     - 404
     -
     -
   * - global route
     - 72
     - 846
     -
     -
   * - detailed route
     - 1,486
     - 3,190
     - 1,065 (the ECO script)
     - 2,768 (the ECO script)
   * - slice views and insertion
     -
     - 171
     -
     - about 170
   * - repair on extracted parasitics
     -
     - 2,339 (extract and repair, second run)
     -
     -
   * - fill, reports, GDS
     - 138
     - 372
     - 137
     - 322

The base's stages are those of run 008 (2,809 s of detailed route for the
top there, 3,729 s in the one-pass rebuild at ``-j1``).

Lock
----

signoff/tre_slice_b8.limits.toml and signoff/tre_top_b8.limits.toml were
taken unchanged from the lock, and the lock check passes on every
configuration again.

ECO A's route
-------------

The ECO A script was run again on the routed slice of the clean rebuild,
first as released and then with each cause below removed. Every run used the
same netlist change (256 cells added, 48 spares used, 12 flops renamed,
none moved, 551 nets changed).

As released, the route ended with 31 markers after three attempts, the
first two stopped by ``DRT-1231`` at ``u_queue.storage[17][23]_reg/SE``
(``net709``) and ``g_bank[3].u_bank.u_combine.entry_cycles[90]_reg/SI``
(``net2159``). No new cell lies within 3 um of either flop. Both pins reach
past a tile boundary of the router's third pass (x = 53.010 um and
57.000 um, 26 nm and 20 nm past the line), while their access points lie on
the near side. Read back from the database, the router's first three passes
set up a worker on every tile of the slice, and the worker beyond the line
takes the pin from the old wire that ends on the line but finds no access
point in its own tile. The base route never ran incrementally and did not
meet this. Holding ``net709`` as fixed did not help, because the worker
takes the pins of fixed nets as well.

The script now finds, before the route, every old net with a wire point on
such a line over a pin of the net that reaches less than one M1 pitch past
it on the side away from its preferred access point (14 nets on this
database, ``net709`` and ``net2159`` among them), and routes these nets
again with the ECO's own. The hold repair's 30 buffers also keep two free
sites on either side now, as the new cells did, because 23 of them were
placed against another cell.

The clock tree's rule (``CTS_NDR_*``, twice the spacing, 18 nets) was
lifted while the router ran. The router writes the tapered ends of a rule
net at the pins without the rule and reads every path back under it, so
the tree's own wires showed markers against the rails at each clock buffer.
Lifted, the rule let the ECO's nets run at the default spacing beside the
tree: on the released script's database, 10 routed shapes of 4 nets lie
closer to a clock wire than the rule allows (``scripts/eco_clock_spacing.tcl``,
with the clock wires of the base). The clock nets now keep their rule and
are held as fixed while the router runs, so that it neither marks nor moves
them, and their wires come back unchanged afterwards. The router's own check
does not apply the rule from a fixed wire, so the spacing is measured.

.. list-table::
   :header-rows: 1

   * - Marker class
     - As released
     - Now
   * - short
     - 9
     - 0
   * - metal spacing
     - 3
     - 0
   * - end-of-line spacing
     - 4
     - 0
   * - end-of-line keep-out
     - 12
     - 0
   * - cut spacing (V5)
     - 2
     - 0
   * - recheck
     - 1
     - 0
   * - stops on ``DRT-1231``
     - 2
     - 0
   * - routed shapes closer to a clock wire than its rule
     - 10 (4 nets)
     - 1 (``_16893_`` on M3 at 52.056, 84.996 um, 18 nm from
       ``clknet_0_g_bank[4].u_bank.bank_clk`` against 36 nm)
   * - passes to the last marker
     - 31 left after the third attempt, unchanged from its 6th pass on
     - 0 after 6 passes of the first

The 31 markers lay at four spots beside new cells (the bank 3 forward and
count gates, the bank 3 status gate, the bank 1 and bank 2 forward gates)
and at a few old nets that the router had moved. A scratch route that held
every old net as fixed left three shorts at three of those spots, between a
changed net and an old net that had to move, so old signal nets stay free to
move and only the clock nets are held.

The route took one attempt (808, 46, 23, 3, 2, 2 and 0 markers after the
passes) and routed 565 nets: the 551 changed nets and the 14 old ones
above. Every clock net that the ECO did not change keeps its wire exactly
(531 of 532), and the router moved 13 old signal nets, against 10 in the
released route::

    eco: 14 old nets routed again for pins across a tile boundary: ...
    eco: 256 cells added, 0 moved, 0 resized, 48 spares used, 565 nets to route
    [INFO DRT-0199]   Number of violations = 0.
    antenna violations after the ECO: none

The flow's final stage and reports on that database, beside the released
script's route on the same base, both with the flow's extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - As released
     - Now
   * - worst setup, func, SS
     - +5.5 ps
     - +4.3 ps
   * - worst hold, func, FF
     - +11.0 ps
     - +10.9 ps
   * - cells added and moved (limit 365)
     - 256
     - 256
   * - nets routed again
     - 553
     - 565

The worst setup path is the same in both, from bank 1's ``select_ex_reg``
to its ``cycle_carry_q_reg``. Its first net, which the ECO changes, was
routed 0.3 fF heavier (5.5 fF against 5.2 fF), which costs 1.6 ps, so
setup is 1.2 ps worse than in the released route, and was not recovered.

``make eco-slice-gds`` then made ECO A with the committed scripts on the
rebuilt base slice, and ``make eco-top-gds`` made ECO B, which shares the
changed procedures, on the rebuilt base top with the new ECO slice's views:

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO slice
     - ECO top
   * - router markers after the ECO route
     - 0 (31 in release 1.0)
     - 0
   * - cells added and moved (sign-off's ``frozen``)
     - 268 of 365 (256 new, 12 renamed spare flops), none moved
     - 103 of 714, none moved, 6 swept
   * - nets routed again
     - 575
     - 223, of which 27 old nets across a tile boundary
   * - ECO-routed shapes closer to a clock wire than its rule
     - 1 (``_16893_``, M3, 18 nm against 36 nm)
     - 0
   * - worst setup, SS / hold, FF
     - +4.3 ps / +10.9 ps
     - +22.6 ps / +8.3 ps
   * - port skew, IR drop, power at TT
     - 9.8 ps, 0.39%, 40.8 mW
     - 21.5 ps, 1.43%, 194.0 mW
   * - ``signoff run``
     - ``--record`` SIGNOFF PASS (29), ``--release`` SIGNOFF PASS (30)
     - ``--release`` SIGNOFF PASS (31)

The ECO top's figures lay within the record's 2% of release 1.0's, so its
row was not renewed. The own checks of the ECO revision
(``make own-eco-checks``) pass: flat timing worst setup +4.5 ps (inside a
slice) and worst hold +8.3 ps (FF), scan shift 0 of 133,848 and 0 of 790,317
samples wrong, four-state reset, SLVT 11.79%, 6.14% and 9.94%. The IR sum
failed in that run because it looked for the top's report in the folder of
a plain run, and was run again on the two ``--release`` reports: VDD
0.341% + 1.433% = 1.774%, VSS 0.390% + 1.289% = 1.679%.

The base, rebuilt from an empty build folder, gave the same figures as in
release 1.0 (slice +62.3 ps and +10.7 ps, top +22.5 ps and +8.3 ps, 40.8 and
193.8 mW), and ``signoff run --release`` gives SIGNOFF PASS on the slice (29)
and the top (30) with the lock that now holds the derivative's limits
(runs/excerpts/010_*).

Records
-------

Run 009 said that sign-off's DRC and LVS report nothing where the markers
lie. Sign-off's DRC runs the deck on 36 of the slice's 112 windows of
10 um, drawn by the tool, and its LVS traces the metal to the cells' pins, so
neither showed the markers to be false. Run 009 now says so, and the
router's report decides until it is clean.
