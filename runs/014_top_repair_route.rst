The rebuilt base top's repair route, ECO A's obstructions and slew, on a new machine
===================================================================================

This run rebuilds every level from synthesis on a new machine with an empty
build folder, at the RTL of run 013, and carries the base top through its
repair stage, which had stopped in run 013. The passes were
``make signoff SIGNOFF_JOBS=4`` (twice) and ``make signoff-b8
SIGNOFF_JOBS=3``, with ``make top-gds``, ``make b8-step-eco-slice-signoff``
and ``signoff run`` by hand where a pass had stopped. Every figure below is
from this run's own databases and sign-off runs.

Slices
------

Both slices rebuilt to the same figures as in run 013 where the inputs are
the same. The base slice's detailed route took 1,871 s and the derivative's
2,318 s, side by side at four threads each.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, SS (ps)
     - Hold, FF (ps)
     - Power, TT (mW)
     - Sign-off
   * - base slice
     - +50.7
     - +9.5
     - 40.8
     - SIGNOFF PASS, 29 checks (twice)
   * - derivative slice
     - +75.0
     - +7.3
     - 52.3
     - SIGNOFF PASS, 29 checks
   * - base ECO slice
     - +10.8
     - +9.6
     - 40.8
     - SIGNOFF PASS, 30 checks (twice), 274 of 365 cells
   * - derivative ECO slice
     - +45.2
     - +7.3
     - 52.4
     - SIGNOFF PASS, 30 checks, 381 of 460 cells

Clock-rule obstructions of the ECO route
----------------------------------------

The clock tree's non-default rule keeps the layer's width and doubles its
spacing (48 nm on M4 and M5). The ECO route had covered each ruled clock
shape with one obstruction as wide as the shape and the rule's extra
spacing, 72 nm on M4 and M5. The technology's spacing table asks 72 nm
beside a shape wider than 24 nm, so new wires were kept 96 nm from the
clock wire, a whole M4 track more than the rule, and in run 013 most of the
base slice's markers lay within 0.2 um of an obstruction. Each ruled shape
is now ringed by four obstructions as wide as the rule's extra spacing
(186c310). In a trial before the change, on the derivative slice at this
RTL, the single obstructions left 1,519 markers after the first pass and 667
after the second; that trial's log is not kept. With the rings:

.. list-table::
   :header-rows: 1

   * - ECO A
     - Obstructions
     - Markers after passes 0, 1, 2, 3
     - Markers left
     - Route
   * - derivative slice
     - 3,876
     - 1,192, 345, 316, 0
     - 0 after one attempt
     - 1,450 s
   * - base slice
     - 2,272
     - 983, 283, then a pin without access
     - 256 after three attempts
     - 3,161 s (run 013: 9,557 s)

Of the base slice's 256 markers, 201 name an obstruction. The obstructions
were made again from the written database (a scratch script): every one of
the 201 lies within 0.2 um of a ring, and the script had taken out every
ring within 0.2 um of a marker after the second attempt (277 of 2,272).
The router keeps the obstructions that it read at its first attempt, so the
later attempts counted markers against obstructions that the database no
longer held. Sign-off's router check on the written database finds no
marker, and the own clock-spacing check finds no ECO-routed shape closer
to a clock wire than its rule (0 of 21,055 shapes of 607 nets).

ECO A's flag clear at eight banks
---------------------------------

The derivative's ECO slice failed sign-off's electrical check on one pin.
The flag clear of bank 7 runs from the pin registers to the bank's spare
``OA21`` over 204 um (Manhattan), and that pin saw 332 ps of slew at SS
against the limit of 320 ps. The longest clear at six banks (171 um, bank 5)
read 189 ps, and bank 6 at eight banks (170 um) 145 ps. A clear that runs
further than 180 um now gets a second ``BUFx4`` halfway (84f4b75); at eight
banks only bank 7's does, and at six banks none. The derivative's ECO slice
then gives SIGNOFF PASS with 381 of 460 cells.

The base top's repair
---------------------

The base top's detailed route took 1,921 s at eight threads, alone under
the route lock, and ended as in run 013, with the same marker counts
(12,699, 1,422, 833, 16, 1, 1, 0) and no antenna violation. The repair on
the extracted parasitics changed the same 174 cells and 327 nets. Its route
then met these faults in turn, each in a run of its own:

* It stopped on ``u_distributor.upd_cycles[243]_reg/SE`` (DRT-1231) in its
  third pass, as in run 013, and the second attempt routed on after that
  net's wires were taken out.
* The second attempt ended with 64 markers that no pass cleared, each
  between a clock net and a rail on M1 or M2 at a clock pin. Read back from
  the database, the tree's wires carry the rule's spacing up to the pins,
  where the router had tapered them to the default. The ECO route already
  holds the clock wires as fixed for that reason, and the repair now does
  the same (1,151 clock nets held).
* With the clock wires held, the second attempt ended with 8 markers that
  no pass cleared: four shorts on M2 and four cut-spacing markers on V3 and
  V5, between the repair's new nets and old ones, in a band at y = 145 to
  148 um and x = 250 to 318 um. The repair now takes the wires of the nets
  named at markers out too and routes again, up to three attempts, the
  first two with 16 passes. The third attempt of that run rerouted the 11
  nets (105, 11 and 10 markers after its first passes) and ended with the
  same 8 markers.
* A new cell that abuts an old one can take its neighbour's pin access, as
  ECO A had met, so the repair's new cells now keep two free sites on
  either side. The next run placed them so (the same 174 cells and 327
  nets) and met the same DRT-1231 in its first attempt, then 807, 24, 18, 9
  and 8 markers in its second attempt's first passes, at the same places,
  one of them now a short with the clock leaf
  ``clknet_leaf_325_clknet_top_regs``. Its third attempt was stopped
  unfinished so that this run could land.

The band lies 3 to 6 um north of the pin edges of ``u_slice2`` and
``u_slice3``, which are mirrored (MX) so that their pins face north at
y = 142.02 um, and it crosses the gap between them (568 cells overlap it in
the routed database). The markers name ``rsp_data[226]`` and nets of the
repair's hold buffers, so the likely cause is the hold repair's buffers on
the slices' port nets, set in the crowded fan-out in front of the pins.
That has not been tried. What would test it: keep the repair's new cells a
few um clear of the slices' pin edges (a placement blockage over the band
during the repair's legalization), or hold the slices' port nets so that
the hold buffers go upstream.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Stage reached
     - Setup, SS (ps)
     - Hold, FF (ps)
     - Sign-off
   * - base slice
     - GDS
     - +50.7
     - +9.5
     - SIGNOFF PASS, 29 checks
   * - derivative slice
     - GDS
     - +75.0
     - +7.3
     - SIGNOFF PASS, 29 checks
   * - base ECO slice
     - GDS
     - +10.8
     - +9.6
     - SIGNOFF PASS, 30 checks
   * - derivative ECO slice
     - GDS
     - +45.2
     - +7.3
     - SIGNOFF PASS, 30 checks
   * - base top
     - detailed route with no marker (1,921 s); the repair's route leaves 8
       markers
     - +10.5 at global route
     - +13.6 at global route
     - not run
   * - derivative top
     - global route (714 s); its detailed route was held off the route lock
       so that the base top's repair could run first
     - +16.8 at global route
     - -0.06 at global route, before the repair stage's hold repair
     - not run

The passes' times at these inputs: the first base pass 8,680 s and the
second 5,304 s at ``-j4``, the derivative's 3,310 s at ``-j3`` (each ended at
a failed step: the top's repair, the derivative's held detailed route).
The sign-off runs took 639 to 882 s for a slice and 1,023 to 1,868 s for an
ECO slice.

The slices' sign-off runs are in runs/excerpts/014_tre_slice_signoff.txt,
014_tre_slice_b8_signoff.txt, 014_tre_slice_eco_signoff.txt and
014_tre_slice_b8_eco_signoff.txt, and the derivative's ECO slice is
pictured in runs/pictures/014_tre_slice_b8_eco.png. The derivative's ECO
A was made with 84f4b75's ECO A script and, before that commit, with its
other ECO files equal in function (comments, and two procedures not yet
moved to flow/wire_rects.tcl). The tops' IR drop, ECO B, the
renewed ECO limits and the own checks across both levels were not run in
this run, since no top reached a repaired database.
