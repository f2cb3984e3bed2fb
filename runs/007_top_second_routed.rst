Second routed top: grid, clock balance and the post-route repair
================================================================

The top was rebuilt from its floorplan with the fixes of the first routed run
(635a924 and the two flow fixes that followed it): M8 at 7.2 um and M9 at
10.8 um pitch, clock estimates scaled by 0.91 before the slices are balanced,
slow clock nets split again after global route, and a 20% slew and
capacitance margin at global route. Stage times at four threads: clock tree
385 s, global route 662 s, detailed route 2,928 s.

Two flow faults stopped the run on the way. The clock-net splitting at global
route took buffer names that the clock-tree stage had already used, and
``dbNet_create`` returned nothing (``invalid command name "NULL"``); the names
are now skipped until free. ``repair_design`` after the splits then stopped
with ``[ERROR EST-0104] inconsistent parasitics state`` until the parasitics
were estimated afresh from placement before the global-route estimate.

Whole sign-off on the routed database
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - First routed (006)
     - This run
   * - setup slack, func, SS
     - +15.0 ps
     - +7.7 ps
   * - hold slack, func, FF
     - +0.8 ps
     - +1.8 ps
   * - slice registers against the top's, SS (views)
     - +35.7 to +50.9 ps
     - +10.8 to +25.1 ps
   * - static IR drop, VDD and VSS
     - 2.06%, 1.82%
     - 1.34%, 1.21%
   * - slew over the limit
     - 28 pins
     - 3 pins
   * - sign-off checks failed
     - ir, electrical, levels, record
     - electrical, record

``SIGNOFF FAIL tre_top: 28 passed; failed: electrical, record``
(runs/excerpts/tre_top_signoff_second.txt)::

    FAIL  electrical   11 of 13 items passed, 289 s
            fail slew/func/SS: 3 pins over; worst u_distributor.upd_count[77]_reg/SI 0.3605 ns (at most 0.32), _42466_/A 0.353 ns (at most 0.32)
    PASS  ir           2 of 2 items passed, 619 s
    PASS  drc          3 of 3 items passed, 1361 s
            note: 175451 markers lie in 19 rules that stock blocks break too, and are not judged

The project's own checks on the same databases (``make own-checks``) passed
except flat timing at func/slow: setup -12.3 ps from ``rec_ready`` to
``u_rec_out.rec_data[63]_reg``. Flat, the mean clock arrival at the registers
is 539.8 ps for the top's and 562.4 to 578.1 ps for the slices', so the port
reference moves about 20 ps later than in the hierarchical run, and the input
path's +7.7 ps falls short. Inside a slice the worst setup is +62.3 ps and
across the levels +109.2 ps.

Post-route repair
-----------------

A repair stage now runs between detailed routing and fill
(``flow/top/repair.tcl``). It extracts the routed database, repairs slew and
capacitance with a 10% margin, and repairs setup with a 25 ps margin to cover
the flat port reference. On this database it found the three slew pins and
118 endpoints under the margin, and changed 58 cells (7 buffers, 49 resized,
one cloned). Routing only the 143 changed nets again on the routed database
did not work: the router routed every net again over the old wires and
reached 1.1 million violations at 70% of its first pass, so the stage takes
out every signal wire and routes the block again on the updated guides.

After the repair
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the repair
     - After the repair
   * - setup slack, func, SS
     - +7.7 ps
     - +24.4 ps
   * - hold slack, func, FF
     - +1.8 ps
     - +1.7 ps
   * - slew over the limit
     - 3 pins
     - none
   * - flat timing, func, SS: setup
     - -12.3 ps
     - +23.9 ps
   * - detailed-route and antenna violations
     - 0, 0
     - 0, 0

``signoff run signoff/tre_top.toml --record`` on the repaired database
(371c37e) ended ``SIGNOFF PASS tre_top: 29 passed; not applicable: frozen,
antenna, rebuilt, faults, record`` (runs/excerpts/tre_top_signoff.txt) and
wrote the top's row in runs/signoff.csv; the slice, run whole again after its
bench changed, ended ``SIGNOFF PASS tre_slice: 28 passed``. Power on the
workload is 183.8 mW, IR drop 1.34% on VDD and 1.21% on VSS, and 175,451 DRC
markers lie in the 19 rules that stock blocks also break.

The own checks on the same databases all pass:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, func and shift at SS, TT and FF
     - worst setup +23.9 ps (func, SS, ``rec_ready`` to
       ``u_rec_out.spare_data[54]_reg``), worst hold +1.7 ps (FF, inside the
       top); inside a slice +62.3 and +10.6 ps; across the levels +91.2 and
       +23.1 ps
   * - scan shift through all 20 top chains, slices included
     - 0 of 789,525 flop samples wrong
   * - four-state reset, top and slice final netlists
     - no control output unknown after reset
   * - SLVT share
     - top 6.2%, slice 11.3%, flat 9.6% (limit 35%)
   * - outline and channels on the L
     - slice channels 11.968 um (limit 12 um); the top's own cells fill
       17.4% of the L's free core, and cells and blocks 64.0% of it
   * - IR drop of both levels added
     - VDD 1.67%, VSS 1.58% (limit 3%)

The flat mean clock arrival is 539.6 ps at the top's registers and 562.3 to
578.9 ps at the slices', so the slices still run 23 to 39 ps late against the
top flat, against +11 to +25 ps on the views. The balance targets the views,
which leave out the slice clock pin's own input slew in the top.

.. image:: pictures/tre_top_routed.png
