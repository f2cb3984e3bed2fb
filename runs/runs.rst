Runs
====

One row for each run that decided something. Timing is at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV, the specification's uncertainty and 10% on
the typical-only SRAM views, so every figure that crosses an SRAM is an
estimate. Placement runs use estimated parasitics and ideal clocks, so their
hold figures are before any hold repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - Trial synthesis (001)
     - ee7d505
     - both
     - synthesis
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - slice 3,487 um2 of cells at 8 banks; top 5,419 um2
   * - Slice at 8 banks (002)
     - ee7d505, flow uncommitted
     - ``tre_slice``
     - placement
     - +86.6
     - 0
     - -10.2
     - not run
     - not run
     - die 80 x 172.26 um
   * - Slice at 6 banks (002)
     - 6459258
     - ``tre_slice``
     - placement
     - +63.7
     - 0
     - -9.8
     - not run
     - not run
     - die 80 x 137.7 um, 46.1% at start
   * - Top, global placement (003)
     - 162a69d
     - ``tre_top``
     - global placement
     - -45.3
     - -1,657.9
     - not read
     - not run
     - not run
     - L in 362.88 x 336.96 um
   * - Top (003)
     - 162a69d
     - ``tre_top``
     - placement
     - -1.9
     - -2.9
     - -10.4
     - not run
     - not run
     - L in 362.88 x 336.96 um
   * - Top, decoder margin (004)
     - 66f796d
     - ``tre_top``
     - placement
     - +17.8
     - 0
     - -10.0
     - not run
     - not run
     - L in 362.88 x 336.96 um
   * - Slice, first sign-off (005)
     - 77a4840 (scripts)
     - ``tre_slice``
     - routed, GDS, whole sign-off
     - +62.3
     - 0
     - +10.7 (FF)
     - 0 at global route
     - 0 (stock markers only)
     - 49.3% after routing
   * - Slice, whole sign-off (005)
     - d4d7958
     - ``tre_slice``
     - whole sign-off, SIGNOFF PASS
     - +62.3
     - 0
     - +10.7 (FF)
     - 0 at global route
     - 0 (stock markers only)
     - 49.3% after routing
   * - Top, first routed (006)
     - 635a924 (forerunner scripts)
     - ``tre_top``
     - routed, GDS, whole sign-off
     - +15.0
     - 0
     - +0.8 (FF)
     - 0 at global route
     - 0 (stock markers only)
     - L in 362.88 x 336.96 um
   * - Top, second routed (007)
     - 670d692
     - ``tre_top``
     - routed, GDS, whole sign-off
     - +7.7
     - 0
     - +1.8 (FF)
     - 0 at global route
     - 0 (stock markers only)
     - L in 362.88 x 336.96 um
   * - Top, after the repair stage (007)
     - 371c37e
     - ``tre_top``
     - repaired, rerouted, GDS, whole sign-off, SIGNOFF PASS
     - +24.4
     - 0
     - +1.7 (FF)
     - 0 at global route
     - 0 (stock markers only)
     - 64.0% of the L's core with the slices and SRAMs
   * - Top, clean rebuild (008)
     - 53da67b
     - both levels
     - from synthesis to GDS, whole sign-off, own checks
     - slice +62.3, top +22.0
     - 0
     - slice +10.7, top +8.3 (FF)
     - 0 at global route
     - 0 (stock markers only)
     - 64.0% of the L's core with the slices and SRAMs
   * - ECO A, attempts 1 to 5 (009)
     - ae859d5 to b7891b3
     - ``tre_slice``, ECO revision
     - ECO routed with markers
     - not timed
     - not timed
     - not timed
     - none
     - 106, 97, 74, 45, 13 router markers
     - 184 to 208 cells added, 0 moved
   * - ECO A, attempt 6 (009)
     - 250a2d1
     - ``tre_slice``, ECO revision
     - sign-off
     - -35.4
     - -1,312
     - -38.7 (FF), -56.2 (SS)
     - none
     - 35 router markers, sign-off DRC clean
     - 220 of 365 added and moved
   * - ECO A, attempt 7 (009)
     - 4a270dc
     - ``tre_slice``, ECO revision
     - sign-off, SIGNOFF PASS with ``--release``
     - +5.5
     - 0
     - +11.0
     - none
     - 31 router markers, sign-off DRC clean
     - 268 of 365 added and moved
   * - ECO B, attempt 1 (009)
     - b4e45a4
     - ``tre_top``, ECO revision
     - sign-off, ``--only equiv,frozen,goals,slack``
     - -683.2
     - -683.2
     - +8.3
     - none
     - 0 at detailed route
     - 104 of 714 added and moved
   * - ECO B, attempt 2 (009)
     - b9d6803
     - ``tre_top``, ECO revision
     - sign-off
     - +22.0
     - 0
     - +8.3
     - none
     - 0 at detailed route
     - 103 of 714 added and moved
   * - Base rebuild (010)
     - 46a1235
     - both, base
     - sign-off, SIGNOFF PASS with ``--release``
     - slice +62.3, top +22.5
     - 0
     - slice +10.7, top +8.3
     - none
     - 0
     - as run 008
   * - ECO A, route without markers (010)
     - 857a2f6
     - ``tre_slice``, ECO revision
     - sign-off, SIGNOFF PASS with ``--release``
     - +4.3
     - 0
     - +10.9
     - none
     - 0 router markers, sign-off DRC clean
     - 268 of 365 added and moved
   * - ECO B on the new ECO slice (010)
     - 857a2f6
     - ``tre_top``, ECO revision
     - sign-off, SIGNOFF PASS with ``--release``
     - +22.6
     - 0
     - +8.3
     - none
     - 0 router markers
     - 103 of 714 added and moved
   * - Derivative slice (011)
     - 186f3dc
     - ``tre_slice`` at 8 banks
     - sign-off, SIGNOFF PASS with ``--release``
     - +80.8
     - 0
     - +5.1
     - none
     - 0
     - 80 x 172.26 um, 30,732 cells
   * - Derivative top (011)
     - 186f3dc
     - ``tre_top`` at 8 banks
     - sign-off, SIGNOFF PASS with ``--release``
     - +33.1
     - 0
     - +9.3
     - none
     - 0
     - 362.88 x 406.08 um, 47,363 cells
   * - Derivative slice, tap rule in a scratch rebuild (012)
     - 793e072
     - ``tre_slice`` at 8 banks
     - final reports of the flow
     - +76.9
     - 0
     - +5.9
     - none
     - 0
     - bank 6 SRAM hold +5.1 to above +11.8 ps
   * - Base slice, tap rule in a scratch rebuild (012)
     - 793e072
     - ``tre_slice``
     - final reports of the flow
     - +52.3
     - 0
     - +9.4
     - none
     - 0
     - 10 ps of setup lost on an untouched path
   * - ECO A with clock-rule obstructions (012)
     - f744138
     - ``tre_slice``, ECO revision
     - sign-off, SIGNOFF PASS with ``--release``
     - +5.3
     - 0
     - +10.4
     - none
     - 0 router markers, 0 shapes closer than the clock rule
     - 274 of 365 added and moved
   * - Derivative's ECO A (012)
     - f744138
     - ``tre_slice`` at 8 banks, ECO revision
     - sign-off, SIGNOFF PASS with ``--release``
     - +30.6
     - 0
     - +1.8
     - none
     - 0 router markers, 0 shapes closer than the clock rule
     - 380 of 460 added and moved
   * - Base slice rebuilt at the repaired RTL (013)
     - 17bc74a
     - ``tre_slice``
     - sign-off, SIGNOFF PASS (29 checks)
     - +50.7
     - 0
     - +9.5
     - none
     - 0
     - 3,472 um2 of cells, 24,343 cells
   * - Derivative slice rebuilt (013)
     - 17bc74a
     - ``tre_slice`` at 8 banks
     - sign-off, SIGNOFF PASS (29 checks)
     - +74.3
     - 0
     - +6.3
     - none
     - 0
     - 4,294 um2 of cells, 30,725 cells
   * - Derivative top at the repaired RTL (013)
     - 17bc74a
     - ``tre_top`` at 8 banks
     - global route
     - +16.8
     - 0
     - +14.8
     - 0
     - not run
     - not counted
   * - Base top at the repaired RTL (013)
     - 17bc74a
     - ``tre_top``
     - detailed route, no marker (5,077 s); the repair stopped on DRT-1231
     - +10.5 at global route
     - 0
     - +13.6
     - 0
     - not run
     - not counted
   * - Base ECO A on the rebuilt slice (013)
     - 17bc74a
     - ``tre_slice``, ECO revision
     - sign-off, SIGNOFF PASS (30 checks)
     - +5.6
     - 0
     - +9.4
     - none
     - 0 in sign-off (396 router markers against the obstructions during the route), 0 shapes closer than the clock rule
     - 274 of 365 added and renamed
   * - Base slice rebuilt on a new machine (014)
     - 8e549c4
     - ``tre_slice``
     - sign-off, SIGNOFF PASS (29 checks)
     - +50.7
     - 0
     - +9.5
     - none
     - 0
     - 3,472 um2 of cells
   * - Derivative slice rebuilt on a new machine (014)
     - 8e549c4
     - ``tre_slice`` at 8 banks
     - sign-off, SIGNOFF PASS (29 checks)
     - +75.0
     - 0
     - +7.3
     - none
     - 0
     - 4,294 um2 of cells
   * - Base ECO A with the ringed obstructions (014)
     - 84f4b75
     - ``tre_slice``, ECO revision
     - sign-off, SIGNOFF PASS (30 checks)
     - +10.8
     - 0
     - +9.6
     - none
     - 0 in sign-off (256 router markers in the route, 201 of them at obstructions already taken out), 0 shapes closer than the clock rule
     - 274 of 365 added and renamed
   * - Derivative ECO A at the repaired RTL (014)
     - 84f4b75
     - ``tre_slice`` at 8 banks, ECO revision
     - sign-off, SIGNOFF PASS (30 checks); before the flag clear's second buffer, SIGNOFF FAIL on one pin's slew (332 ps against 320)
     - +45.2
     - 0
     - +7.3
     - none
     - 0 router markers after the first attempt
     - 381 of 460 added and renamed
   * - Base top's repair route at the repaired RTL (014)
     - b0d2de0
     - ``tre_top``
     - detailed route, no marker (1,921 s); the repair's route leaves 8 markers north of ``u_slice2`` and ``u_slice3``
     - +10.5 at global route
     - 0
     - +13.6 at global route
     - 0
     - 8 after the repair (none after the detailed route)
     - 48,181 cells without taps after the detailed route
   * - Base top, repair routed again in whole, fix stage (015)
     - 7875514
     - ``tre_top``
     - sign-off, SIGNOFF PASS (30 checks); before the fix stage, SIGNOFF FAIL on one pin's slew (329.8 ps against 320)
     - +10.6
     - 0
     - +0.5
     - 0
     - 0 router markers (repair route and fix)
     - 48,286 cells without taps after the fix
   * - Derivative top at the repaired RTL (015)
     - 7875514
     - ``tre_top`` at 8 banks
     - sign-off, SIGNOFF PASS (29 checks, recorded); the run before failed only the record check
     - +1.7
     - 0
     - +3.0
     - 0
     - 0 router markers
     - 47,972 cells without taps after the fix
   * - Base ECO B on the fixed top (015)
     - 7875514
     - ``tre_top``, ECO revision
     - sign-off, SIGNOFF PASS (30 checks, recorded)
     - +11.1
     - 0
     - +0.5
     - none
     - 0 router markers after the first attempt
     - 103 of 724 added and moved
   * - Derivative's ECO B on the fixed top (016)
     - 1fa3961
     - ``tre_top`` at 8 banks, ECO revision
     - sign-off, SIGNOFF PASS (30 checks, recorded); own checks pass
     - +1.9
     - 0
     - +3.0
     - none
     - 0 router markers after the first attempt
     - 103 of 719 added and moved
   * - Release pass of the base and its ECO revision (016)
     - 1fa3961
     - ``tre_slice``, ``tre_top``
     - ``make signoff``: every step passed, SIGNOFF PASS on all four configurations (13,796 s after a restart, since the first top route was stopped by the out-of-memory killer)
     - +10.6 (top), +50.7 (slice)
     - 0
     - +0.5 (top), +9.5 (slice)
     - 0
     - 0 router markers (top route and repair)
     - the base databases the same as the working build's, byte for byte; ECO A's not
   * - Base top's fix in rounds, first form (017)
     - 574774c
     - ``tre_top``
     - fix round 2: repair at 20% had buffered a fanout of 66, stopped
     - -67.2 (two-corner session)
     - not read
     - +5.96
     - 0
     - 0 router markers
     - 28 cells added by round 1
   * - Base top's fix in rounds, second form (017)
     - e49968d
     - ``tre_top``
     - fix round 2: ``_42363_/Y`` still at 324.9 ps of slew, stopped
     - +3.10 (two-corner session)
     - not read
     - +5.11
     - 0
     - 0 router markers
     - 5 cells added by round 1
   * - Release pass of the base and its ECO revision, fix in rounds (017)
     - cb59831
     - ``tre_slice``, ``tre_top`` and their ECO revision
     - ``make signoff``: every step passed, SIGNOFF PASS on all four configurations (7,659 s for the third invocation)
     - +11.7 (top), +11.9 (ECO top), +52.3 (slice), +8.1 (ECO slice)
     - 0
     - +5.1 (both tops), +9.4 (both slices)
     - 0
     - 0 router markers (top route, repair, fix, ECO A and ECO B)
     - top 48,290 cells, ECO top 48,388; worst slew 285.2 ps at SS
