Flow faults behind the thin margins of run 007
==============================================

Run 007 signed off, but three of its margins rested on flow faults: the
slices' registers were clocked late against the top's, the repair stage
routed the whole top again, and the record FIFO's write data had 1.7 ps of
hold at FF. Each was traced to its cause and fixed in 53da67b.

Clock balance
-------------

The top's tree lines each slice pin up with the top's registers by the
slice's insertion delay. That delay was measured, and the slice views were
written, with an ideal edge at the slice's clock pin, while the top delivers
a 42 to 48 ps edge there. The slice's insertion grows with that edge (SS,
run 005's database)::

    edge   0 ps  insertion 228.6 ps
    edge  20 ps  insertion 234.4 ps
    edge  40 ps  insertion 240.5 ps
    edge  60 ps  insertion 244.9 ps

and the views' arcs are single values, so the views left out about 12 ps
that flat timing sees. The second part of the offset came from the
estimate's scaling. One ratio (0.91) scaled the whole difference between the
slice pins and the top's mean, but run 007's extraction moved the two
differently: the top's mean came out 8.5% earlier than estimated at the tree
(539.6 against 589.4 ps at SS), the slice pins only 1.4 to 3.0% earlier
(321.9 against 326.4 ps, 336.9 against 347.2 ps).

The fix takes both into account. The slice insertion is tabulated against the
edge at the clock pin (``flow/top/slice_insertion.tcl``), the tree reads it at
the edge it measures, the two estimates are scaled by 0.915 and 0.98, and the
slice views are written at the top's 40 ps clock edge so that their arcs
include it.

.. list-table::
   :header-rows: 1

   * - Slice registers against the top's mean, SS
     - Run 007
     - This run
   * - at the tree, as the flow predicts
     - -9.0 and +8.4 ps
     - +2.1 and -4.2 ps
   * - routed, on the views (the top's final clock report)
     - +10.9 to +25.9 ps
     - -11.5 to +0.2 ps
   * - routed, flat
     - +22.7 to +39.3 ps
     - see "Clean rebuild"

Post-route repair
-----------------

The repair stage extracted the routed database and repaired on the extracted
parasitics in one session, then sent the 143 changed nets to the detailed
router, which met half a million violations within its first pass::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 20% with 489972 violations.
        Completing 30% with 531640 violations.

The router itself keeps every net that still has its wires (nets with
routing are skipped in its first three passes), which a test on run 007's
routed database confirmed: ten nets with their wires taken out routed clean
in five passes. The cause was the extraction. ``extract_parasitics`` drops
the router's patch wires from the database, so every net came back to the
router with short or missing patches. Extraction now runs in a session of its
own (``flow/top/extract.tcl``) and the repair session reads the routed
database intact with the SPEF. On run 007's routed database the incremental
repair changed 113 cells and 252 nets, routed 253 nets again (listed in
``repair_nets.txt``) and ended clean::

    repair: 113 cells new or changed, 252 nets changed, 253 nets to route again
    [INFO DRT-0199]   Number of violations = 559.     (pass 0)
    [INFO DRT-0199]   Number of violations = 98.      (pass 1)
    [INFO DRT-0199]   Number of violations = 91.      (pass 2)
    [INFO DRT-0199]   Number of violations = 1.       (pass 3)
    [INFO DRT-0199]   Number of violations = 0.       (pass 5)

The route took 31 minutes at four threads with a peak of 23.8 GB, because
each of the first three passes visits the whole die. The full reroute had
taken about 45 minutes.

Hold at FF
----------

The thinnest hold path of run 007 ran from ``u_drain.fifo_write_data[61]_reg``
through one inverter to the record FIFO's ``wdata_in[61]``::

    302.0   clock network delay (launch)
    365.3   data arrival time
    339.3   clock network delay (capture), -33.7 reconvergence pessimism
     50.0   library hold time
      1.7   slack (MET)

The SRAM needs 50 ps of hold at every corner, and its clock pin, fed by a
buffer of its own for its heavier load, is 37 ps after the launching flops.
The path itself is one flop and one inverter. The repair stage had repaired
setup only, so the global route's hold margin of 15 ps was all that stood
against extraction. It now also repairs hold on the extracted parasitics with
a margin of 10 ps (51 buffers on run 007's database), which a neighbouring
net's reroute in an ECO does not use up.

Clean rebuild
-------------

``make signoff`` was started on a clean clone of 53da67b with an empty build
folder and the pinned thread count (four), and rebuilt both levels from
synthesis. Every slice database came out byte for byte as in the working
build, and the top's placement too. The top's later databases differ in
their bytes but gave the same timing at every stage to the last digit
printed (clock tree: slow hold +28.51 ps, fast setup +193.77 ps, fast hold
+7.43 ps; global route: slow setup +11.88 ps, fast hold +14.26 ps).

.. list-table::
   :header-rows: 1

   * - Stage (four threads)
     - Slice
     - Top
   * - synthesis
     - 19 s
     - 48 s
   * - floorplan, grid, placement
     - 75 s
     - 546 s
   * - clock tree
     - 82 s
     - 318 s
   * - global route
     - 62 s
     - 580 s
   * - detailed route
     - 1,312 s
     - 2,809 s
   * - extraction and repair
     -
     - 2,113 s
   * - fill, database and reports
     - 120 s
     - 214 s

The top's repair changed 57 cells and 116 nets and routed 128 nets again,
with no routing or antenna violation left.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 005 / 007
     - This run
   * - slice setup, SS / hold, FF
     - +62.3 / +10.7 ps
     - +62.3 / +10.7 ps (the same database)
   * - top setup, SS / hold, FF (flow's reports)
     - +24.4 / +1.7 ps
     - +22.0 / +8.3 ps
   * - top clock insertion, mean at SS
     - 539.6 ps
     - 564.3 ps
   * - top port skew, SS
     - 21.9 ps
     - 21.6 ps
