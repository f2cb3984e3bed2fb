First whole sign-off of the slice
=================================

The placed 6-bank slice was taken through the clock tree, repair at the slow
and fast corners, global and detailed routing, fill and GDS with the slice's
back-end stages (``make slice-gds``), and ``signoff run
signoff/tre_slice.toml`` then ran every check on it. The stage scripts were
committed afterwards in 77a4840; the routing script has been changed since
and the slice is being routed again, so the figures below belong to the first
routed database, not yet to a database rebuilt from the commit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS / TT / FF
     - +62.3 / +194.5 / +244.8 ps
   * - hold slack, func, SS / TT / FF
     - +29.0 / +19.2 / +10.7 ps
   * - clock insertion (mean), skew, port skew
     - 237 ps, 42.3 ps, 9.6 ps (bar 30 ps)
   * - clock-pin slew at TT
     - 20.8 ps (bar 60 ps)
   * - detailed-route violations, antenna violations
     - 0, 0
   * - static IR drop, VDD and VSS
     - 0.33% and 0.37% (slice bar 1.0%)
   * - power on the workload at TT
     - 38.3 mW, 100% of pins annotated
   * - placed cells, utilization after routing
     - 24,335, 49.3%
   * - coverage, mutants
     - 100% lines and branches; 28 of 30 and 18 of 20

Every check passed except two:

* ``structure``: 15 unread inputs, ``reg_wdata[15:1]``. The base design
  writes only bit 0 of the slice status register (the queue-overflow clear).
  The bits are kept for the per-bank carry flags that ECO A adds to that
  register, so they are now listed under ``[[allow]]`` with that reason, and
  ``--only structure`` on the same database passes.
* ``record``: ``runs/signoff.csv`` has no row for the slice yet; it is written
  by the first whole run with ``--record`` on a database rebuilt from a
  commit.

DRC ran the flow's KLayout deck and found only the stock markers (13,615 of
the kinds that stock ASAP7 blocks show); LVS traced every pin. Gate-level
simulation passed on the synthesized and the final netlist from three random
starts and from all ones, and equivalence proved all 68 outputs. The four-state
check and the scan shift simulation were not rerun on the routed netlist.

.. image:: pictures/tre_slice_routed.png

A second whole run on the database rebuilt from the committed scripts gave the
same figures and failed only ``record``, which it then wrote to
``runs/signoff.csv`` with ``--record``; the pending row for it is removed.

A third whole run on the same database, with the row in place, ended
``SIGNOFF PASS tre_slice: 28 passed``, with frozen, antenna, rebuilt, levels,
goals and faults not applicable (runs/excerpts/tre_slice_signoff.txt).
