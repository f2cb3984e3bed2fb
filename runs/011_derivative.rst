Derivative at eight banks
=========================

The derivative is the base engine with ``tre_pkg::BANKS`` = 8, built by the
base's scripts in build/b8 (Specification, "Derivative at eight banks"). This
record covers its synthesis, floorplan, first placement and routed slice.

Synthesis
---------

The trial synthesis at eight banks is that of run 001, and the frozen RTL
synthesizes at eight banks as follows (``build/b8/tre_*/synth_counts.txt``):

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Cell area (um2)
     - SLVT
     - Base, same RTL at 6 banks
   * - ``tre_slice``
     - 25,697
     - 4,823
     - 3,486.6
     - 17.6%
     - 21,305 cells, 2,883.1 um2
   * - ``tre_top``, slices as black boxes
     - 44,173
     - 7,721
     - 5,618.9
     - 11.3%
     - 44,709 cells, 5,678.1 um2

The top's own logic shrinks a little, because the bucket split becomes a bit
selection where the base divides by six.

Floorplan
---------

The slice's height follows from its cells after the scan swap, as in the
base::

    floorplan: die 80.000 x 172.260 um, core 77.814 x 170.100 um
    floorplan: cells 3834.6 um2, macros 2247.2 um2, start utilization 45.9%

The eight SRAMs stand in two columns of four, banks 0 to 3 on the west edge
(mirrored) and 4 to 7 on the east. The top's floorplan sizes the band and the
strip from the slices' nets and gives the L its bounding box::

    strip 25.92 um for 493 nets, band 25.92 um for 493 nets, 20.7 nets per um
    die 362.880 x 406.080 um, notch from (181.440, 203.040)

Both outlines are the derivative's frozen outlines and stand as goals on
``die_area_um2`` in signoff/tre_slice_b8.toml and signoff/tre_top_b8.toml.

First placement
---------------

The plan names the crossbar stage and the free-count loop as the paths that
grow most from six banks to eight. At placement (estimated parasitics, ideal
clocks, SS) neither is near the limit, and both lose nothing against the
base. The worst path of the slice stays the add-and-forward loop through the
SRAM read:

.. list-table::
   :header-rows: 1

   * - Path, worst endpoint
     - 8 banks (ps)
     - 6 banks (ps)
   * - queue head to the crossbar's output registers
     - +239.1
     - +237.0
   * - crossbar registers to the farthest bank's combining buffer
     - +239.4
     - +164.7
   * - into the free counts (``u_xbar.free``)
     - +246.9
     - +204.3
   * - SRAM read, forward select and add (``ex_data``)
     - +98.6
     - +74.3
   * - whole slice (an output port)
     - +86.6
     - +63.7

The top placed at -4.1 ps, on the spreader's position register behind a
fanout tree of 76 and 63 loads, and the tree stage repaired it (+0.5 ps at
SS after the tree, the base +1.0 ps).

Routed slice
------------

The slice routed in 33 minutes (1,975 s, first build; 3,223 s in the later
pass, which waited a quarter of an hour for memory) without a violation, and
its final reports give at SS and FF::

    slow setup slack 81.2 ps      fast hold slack 5.1 ps   (func)
    slow setup slack 9083.0 ps    fast hold slack 11.8 ps  (shift)

The worst setup path is bank 3's add-and-forward loop into ``ex_data[63]``.
The worst hold endpoints are bank 6's SRAM write data (+5.07 ps) and the
``reg_sel`` pin register (+5.26 ps), about half the base slice's +10.7 ps.
At global route the worst hold at FF read +13.7 ps (the base slice +14.0 ps),
and the extracted route took 8.6 ps from it against 3.3 ps in the base. The
cause was not traced. ``signoff run --record`` and then ``--release``
give SIGNOFF PASS (28 and 29 checks): setup +80.8 ps, hold +5.1 ps, port skew
13.0 ps, IR drop 0.37%, 52.3 mW on ``+test=drains``, 30,732 cells without
taps, fill and SRAMs.

Top
---

The top took the base's route: the tree (+0.5 ps at SS after its repair),
global route without overflow (strip at most 26.5% of its horizontal tracks
across a cut, band 18.2%) and +7.7 ps at SS on the global route's
parasitics, detailed route, and the repair on extracted parasitics. Its final
reports::

    func   slow setup slack 33.1 ps    fast hold slack 9.3 ps
    shift  slow setup slack 486.4 ps   fast hold slack 10.3 ps

The top has 47,363 cells without taps, fill and its seven blocks, and the
engine 170,291 (4 x 30,732 + 47,363), against about 160,000 in the plan.

.. image:: pictures/011_tre_top_b8.png

One pass of make signoff-b8
---------------------------

``make signoff-b8`` ran once from a clean checkout (186f3dc) with an empty
build folder at ``-j3``, beside this session's other runs, and rebuilt both
levels from synthesis to GDS. It took 15,796 s, of which the slice's detailed
route waited about 18 minutes, stopped while memory was short, and the top's
detailed route about 20 minutes for the lock held by the base top's repair.
Its databases are those that were signed off below (the slice's netlist is
identical to the first build's).

.. list-table::
   :header-rows: 1

   * - Stage
     - Slice (s)
     - Top (s)
   * - synthesis
     - 28
     - 52
   * - floorplan, grid, placement
     - 101
     - 894
   * - clock tree
     - 117
     - 506
   * - global route
     - 116
     - 762
   * - detailed route
     - 3,223
     - 5,358
   * - repair on extracted parasitics
     -
     - 2,323
   * - fill, reports, GDS
     - 156
     - 333

Its sign-off steps did not pass, for two faults of the steps, not of the
design. The slice's run failed only on ``record``, because the commit had no
row for the derivative yet. The top's run was stopped after 32 s: the pass
wrote the runs under build/b8/signoff, and the top's ``levels`` check looks
for its slice's verdict under build/signoff, so it could not have passed. Both
runs now go under build/signoff (46a1235), and the derivative's rows are in
runs/signoff.csv. The own checks of the pass passed except the IR sum, which
had no top report:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing
     - worst setup +34.1 ps (func, SS), worst hold +5.1 ps (FF, inside a
       slice), in every mode and corner
   * - scan shift
     - slice 0 of 159,687 samples wrong, top 0 of 893,673
   * - four-state reset
     - both levels known after reset
   * - SLVT share
     - slice 14.68%, top 5.95%, whole 12.25%
   * - outline
     - channels 11.968 um between slices, 4.28 um to the map SRAMs,
       8.64 um to the record FIFO, 5.152 um to the notch

Sign-off
--------

On the pass's databases, from the project's workspace:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Runs
     - Result
   * - ``tre_slice_b8``
     - ``--record`` (on the first build's identical database), ``--release``
     - SIGNOFF PASS (28, then 29 checks)
   * - ``tre_top_b8``
     - ``--record --only bench,size,placement,routing,power,slack,constrained,exceptions,record``,
       then ``--release``
     - SIGNOFF PASS (30 checks)

The top's figures: setup +33.1 ps at SS, hold +9.3 ps at FF, port skew
9.7 ps, mean clock insertion 579.3 ps, IR drop 1.43%, 240.0 mW with the four
slices on ``+test=workload``, one block a cycle. The IR sum of both levels
(``scripts/ir_drop_sum.py`` on the two ``--release`` reports) is VDD 0.361% +
1.435% = 1.796% and VSS 0.368% + 1.338% = 1.705%. ``make handoff-b8`` wrote
the views to build/handoff/b8.

Not run: the top's full ``--record`` (the figure checks and ``record`` only,
to save the hour that a whole run takes), and a second pass of
``make signoff-b8`` with the fixed run folders.
