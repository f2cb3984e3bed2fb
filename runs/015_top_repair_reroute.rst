The tops' repair routed again in whole, and a fix stage for the slew it moves
=============================================================================

This run carries the base top and the derivative's top from their routed
databases of run 014 (same RTL, same build folder) through the repair, a
new fix stage, the final stage and sign-off, and makes ECO B on the base
top. The slices, the ECO slices and their sign-off runs are those of run 014
and were not run again. Stages were run by ``make top-repair``,
``make top-fix``, ``make top-gds``, ``make eco-top-gds`` and their ``b8-``
forms, and ``signoff run`` by hand, at eight threads for each route and
four for each sign-off run. The derivative top's detailed route (no
marker after five passes: 12,279, 1,426, 857, 37, 0) took 2,400 s.

The repair's last markers
-------------------------

Run 014 had left the base top's repair route with 8 markers that no pass
cleared, in a band 3 to 6 um north of the pin edges of ``u_slice2`` and
``u_slice3``. The repair's placement was rebuilt in a scratch session up
to its incremental global route (the same 174 cells, among them 100 hold
buffers, 4 slew buffers and 70 Vt swaps) and read:

* The band is one of the top's densest: the distributor's update logic
  fills nearly every row there, and the clock tree's leaf buffers for the
  top's registers stand in it. 41 of the repair's new or changed cells lie
  in it, most of them hold buffers in chains that cross it (for example
  ``hold8398`` at x = 258.6 um to ``hold8355`` at 281.4 um to ``_62536_``
  at 326.7 um).
* Every one of the 8 markers, and the pin without access point
  (``u_distributor.upd_cycles[243]_reg/SE``), lies within 0.3 um of a
  clock net's wires. Only 19 of the 1,151 clock nets carry the tree's
  non-default rule; the nets at the markers are leaf and branch nets
  without it.

A first try held only the 19 ruled clock nets fixed and left the leaf nets
free. The route then met the same pin without access in its first attempt
and, in its second, the same counts as in run 014 (807, 24, 18, 9, 8) and
the same 8 markers, so held clock wires were not the cause. That attempt
was stopped.

The repair now takes the wires of every signal and clock net out after its
legalization and routes them again, globally with the route stage's layer
adjustments and in detail (ed1eb38). On the base top the global route had
no overflow (475,994 um), and the detailed route ended with no marker in
its first attempt (12,617, 1,509, 808, 12, 7, 0), with no pin without
access; the whole stage took 2,282 s. The derivative's repair changed 37
cells and 77 nets and routed every net again the same way, to no marker.

The slew that the new route moves
---------------------------------

The repaired base top, taken to GDS, gave SIGNOFF FAIL with one check
failed: electrical, one pin over the slew limit at SS in both modes
(``_42363_/Y``, an ``INVx4`` that drives ``reg_wdata[4]`` to all four
slices over 79 fF of wire, 329.8 ps against 320). The other 29 checks
passed (runs/excerpts/015_tre_top_signoff_repair.txt), with setup
+10.7 ps at SS and hold +0.5 ps at FF. The repair had judged that net with
a 10% slew margin on the old route's parasitics; routing every net again
lengthened it.

A new fix stage (8d91254) extracts the repaired database in a session of
its own and runs ``repair_design`` at a 10% margin on those parasitics,
then routes only the nets of its new and resized cells by the ECO's
routine: old cells stay locked, clock wires are held with their rule's
obstructions, and a marker left fails the stage. The final stage and ECO B
start from its database.

.. list-table::
   :header-rows: 1

   * - Top
     - Cells the fix added (resized among them)
     - Incremental route, markers after each pass
     - Stage
   * - base
     - 2 (``_42363_`` resized, one buffer)
     - 154, 71, 66, 0
     - 2,771 s
   * - derivative
     - 5 (``_64580_`` resized, four buffers)
     - 315, 54, 38, 1, 1, 0
     - 2,801 s

Each fix spent most of its time in the router's first two passes, which set
up a worker on every tile of the top however few nets are routed. A first
form of the stage held every old cell as ``dont_touch`` so that only
buffers would be added; ``repair_design`` then stopped on a load pin that
it could not buffer in front of (RSZ-3006), on both tops. The base top's
first run of the stage that followed was stopped by the machine's memory
limit (OOM) while it routed beside the derivative's sign-off run and ECO
A, and was run again alone.

Sign-off of the tops
--------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, SS (ps)
     - Hold, FF (ps)
     - Power, TT (mW)
     - Sign-off
   * - base top
     - +10.6
     - +0.5
     - 196.3
     - SIGNOFF PASS, 30 checks (runs/excerpts/015_tre_top_signoff.txt)
   * - derivative top
     - +1.7
     - +3.0
     - 242.3
     - SIGNOFF PASS, 29 checks, with ``--record``
       (015_tre_top_b8_signoff.txt); the run before it failed only the
       record check (015_tre_top_b8_signoff_first.txt)
   * - base ECO top
     - +11.1
     - +0.5
     - 196.5
     - SIGNOFF PASS, 30 checks, with ``--record``, 103 of 724 cells
       (015_tre_top_eco_signoff.txt)

The derivative top's first run failed only the record check: setup had
moved from run 011's +33.1 ps to +1.7 ps and the wire length from 373,241
to 383,190 um, beyond the 2% that the check allows, so the next run wrote
the new figures with ``--record``. Its worst setup path is the record
output's spare data (``u_rec_out.spare_data[25]_reg``) through the FIFO
SRAM's typical-only view. The base top's worst hold is a decoder scan input
(``u_front.u_decoder.event_data[98]_reg/SI``).

ECO B on the fixed base top added 103 cells (20 spares used besides), moved
none, swept the five gates of the base stall rule (``_77330_`` to
``_77334_``, named anew by synthesis at this RTL), and routed 208 nets to no
marker in its first attempt (317, 30, 14, 0) in 1,654 s. Its limit is 724
cells, 1.5% of the fixed top's 48,285 cells before the fix
(scripts/cell_count.tcl). ECO B's output first kept the name repair.odb,
which the final stage no longer reads; it now writes fix.odb (7875514).

Own checks on the base product (``make own-flat-*``, ``own-vt``,
``own-outline``, ``own-scan-*``, ``own-xcheck-*``) all pass: flat timing
over both levels worst setup +10.6 ps and hold +0.5 ps in six modes and
corners, SLVT 8.3% at the top, 11.3% in the slice and 10.3% over 145,634
cells flat, 7 channels at most 12.0 um, scan shift and X propagation pass.
The derivative's flat timing reads +12.0 ps and +3.0 ps; its other own
checks were stopped unfinished to free memory for the base's fix stage.

Not run
-------

The derivative's ECO revision: make started its ECO A again, because the
ECO slice of run 014 had been made before 84f4b75's ECO files, and that run
was stopped after 13 minutes to free memory. Its ECO B, sign-off runs and
the renewed ECO limit of its top (719 of 47,968 cells) wait. The own checks
of the base ECO revision were not run on the new ECO top.

Static IR drop on the stated macro power
----------------------------------------

Sign-off's IR check on the fixed base top gave each map SRAM 4.02 mW (2.82 mW from Liberty and 1.2 mW of ``power.macro_mw``) and
the record FIFO's SRAM 5.51 mW from Liberty alone, as the instance powers
of its IR script show. It read 1.431% on VDD and 1.287% on VSS at the top,
under the top's share of 2%, and scripts/ir_drop_sum.py added the base
slice's run 014 figures (0.341% and 0.390%) to 1.771% and 1.678%, under
3%. The ECO top read 1.432% and 1.289% (1.773% and 1.679% with the ECO
slice), and the derivative's top 1.435% and 1.337% (1.796% and 1.705% with
its slice). Before the fix, the repaired base top had read the same 1.431%
and 1.287%.
