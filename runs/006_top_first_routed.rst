First routed top and its whole sign-off
=======================================

The placed top was taken through its clock tree, global and detailed routing,
fill and GDS (``make top-gds``) on the routed slice's views, and ``signoff run
signoff/tre_top.toml`` then ran every check on it. The stage scripts of this
run were the uncommitted forerunners of those in 635a924. Stage times at four
threads: clock tree 350 s, global route 207 s, detailed route 2,756 s, final
46 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS
     - +15.0 ps
   * - hold slack, func, FF
     - +0.8 ps
   * - global-route overflow, detailed-route and antenna violations
     - 0, 0, 0
   * - clock insertion at SS (mean, skew), slice registers against the top's
     - 514.9 ps, 112.1 ps; +35.7 to +50.9 ps
   * - power on the workload at TT
     - 183.7 mW, of which 153.0 mW in the four slices
   * - static IR drop, VDD
     - 2.06% (bar 2%)

The run ended ``SIGNOFF FAIL tre_top: 26 passed; failed: ir, electrical,
levels, record``::

    FAIL  electrical   11 of 13 items passed, 335 s
            fail slew/func/SS: 28 pins over; worst u_distributor.upd_bank[63]_reg/SI 0.3859 ns (at most 0.32)
    FAIL  ir           1 of 2 items passed, 886 s
            fail drop/VDD: 2.058 % (at most 2), 14.4 mV at u_slice2 (225.747, 75.243)
    FAIL  levels       0 of 1 items passed, 0 s
            fail tre_slice: build/signoff/tre_slice_record/report.json says FAIL

Causes and fixes
----------------

IR drop. An analysis of the power grid alone, with only the four slices
drawing their 38.25 mW each, gave the same 14.4 mV at ``u_slice2``, so the
drop lies in the top's straps above the slices, not in the top's own cells.
Grid variants built from the same floorplan and analysed the same way:

.. list-table::
   :header-rows: 1

   * - Grid
     - Worst slice drop (mV)
   * - M7 at 10.8 um, M8 and M9 at 21.6 um (this run)
     - 14.4
   * - M7 straps twice as wide
     - 12.2
   * - M8 at 10.8 um
     - 11.2
   * - M7 at 5.4 um
     - 10.1
   * - M8 at 7.2 um
     - 9.9
   * - M8 at 7.2 um, M9 at 10.8 um
     - 9.4
   * - M8 at 10.8 um, M7 at 5.4 um
     - 7.1

M8 and M9 carry no signals, so the grid now takes M8 at 7.2 um and M9 at
10.8 um pitch and leaves M7's tracks to the signals. M8 straps wider than
2 um are refused by the technology (PDN-0107).

Slew. The 28 pins are scan inputs on long chain wires, which came out slower
once extracted than the global route's estimate. Repair at global route now
keeps a 20% slew and capacitance margin, and clock nets still over 50 ps on
the routed estimate are split again.

Clock balance. The slices' registers were clocked 36 to 51 ps after the top's
own at SS, because the top's arrivals came out 9% earlier once extracted than
the tree's M5 estimate while the slice's insertion is an extracted figure. The
tree now scales its estimates by 0.91 before balancing the slices.

Levels. The slice's run that this check read was an earlier ``--record`` run
that had failed its record check. A whole slice run on the same database then
gave ``SIGNOFF PASS tre_slice`` (runs/excerpts/tre_slice_signoff.txt).

Flat timing
-----------

``scripts/flat_timing.tcl`` on both final netlists and SPEFs, each slice copy
with its own SPEF:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
   * - func, slow
     - -23.6
     - +22.5
   * - func, fast
     - +151.3
     - +0.8
   * - shift, slow
     - +582.1
     - +22.5
   * - shift, fast
     - +785.1
     - +0.8

The setup miss is at the top's ports (``rec_ready`` to
``u_rec_out.spare_data[6]_reg``). Flat, the SDC's mean clock arrival is taken
over the slices' 16,000 registers as well as the top's, which moved the port
reference from about 477 ps to 589.7 ps and took 113 ps from every input
budget. Register to register alone, the slow corner's worst setup slack is
+15.0 ps (``u_front.u_decoder.byte_live[1]_reg`` to ``sum_ts_time[47]_reg``,
inside the top, as in the hierarchical run) and its worst hold slack +22.5 ps,
also inside the top. The flat script is to take its port reference from the
top's own registers, as the hierarchical run does.

The full check lines of the sign-off run are in
runs/excerpts/tre_top_signoff_first.txt.
