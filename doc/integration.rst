Integration
===========

The engine is delivered as one hard block, ``tre_top``, which contains four
placed instances of the hardened slice ``tre_slice``. Two revisions are
delivered in the same outline and with the same pins: the base, and the ECO
revision for the next stepping, which carries ECO A in the slices and ECO B
in the top. The derivative at eight banks has the base's function and pins
on outlines of its own.

Deliverables
------------

.. list-table::
   :header-rows: 1

   * - View
     - Levels
     - Notes
   * - GDS
     - ``tre_top`` with its slices
     - one per revision
   * - abstract LEF
     - ``tre_top``, ``tre_slice``
     - slice signal pins on the south edge in the slice's own orientation, on
       M5, power pins on M6. Top power pins on M9
   * - Liberty
     - ``tre_top``, ``tre_slice``
     - one per corner (SS, TT and FF) and revision
   * - netlists
     - ``tre_top``, ``tre_slice``
     - routed netlist of each revision
   * - SPEF
     - ``tre_top``, ``tre_slice``
     - one per revision, for every corner
   * - SDC
     - ``tre_top``, ``tre_slice``
     - one per mode (``func``, ``shift``)
   * - routed databases
     - ``tre_top``, ``tre_slice``
     - one per revision, with the timing reports

Timing that rests on the SRAM macros' typical-only views carries a 10% derate
and is an estimate.

Outline and pins
----------------

The outline is an L whose northeast quarter is notched. The bounding box is
362.88 x 336.96 um and the notch 181.44 x 168.48 um, from (181.44, 168.48) to
the northeast corner. The outline was fixed at RTL freeze.
The notch is reserved for the capture-buffer DDR controller. The block places
no pins on the notch edges and no metal of any layer inside the notch.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - west
     - ``clk``, ``rst_n``, ``trace_data``, ``trace_bvalid``, ``trace_valid``
   * - south
     - ``rec_data``, ``rec_valid``, ``rec_ready``, ``pclk``, ``presetn``,
       ``apb_*``, ``scan_en``, ``scan_in``, ``scan_out``
   * - north, east, notch edges
     - none

The trace input comes from the adjacent trace PCS on the west. The record
stream runs across the die to the host-link DMA, and the APB comes from the
south.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Function
     - At the boundary
   * - ``clk``
     - core clock
     - 1.0 GHz in ``func``, 100 MHz in ``shift``
   * - ``pclk``
     - APB clock
     - 100 MHz in both modes, asynchronous to ``clk``
   * - ``rst_n``
     - core reset, active low
     - asynchronous, at least 8 ``clk`` cycles low
   * - ``presetn``
     - APB reset, active low
     - asynchronous, at least 4 ``pclk`` cycles low

The two resets are independent and may be applied alone or together. Each is
synchronized inside the block. After ``rst_n`` rises the core clears its
buckets, and accesses to core registers end with ``apb_slverr`` until
core-ready rises (Interface, "Resets") and for up to three ``pclk`` cycles
more while the APB half sees it. The mean ``clk`` insertion delay at the
block's registers is 539.6 ps at SS, 406.1 ps at TT and 329.5 ps at FF (run
007).

Port budgets
------------

Budgets count from the mean clock arrival at the block's port registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
     - Boundary condition
   * - ``trace_data``, ``trace_bvalid``, ``trace_valid``
     - ``clk``
     - 450 ps input delay
     - driven by ``BUFx2_ASAP7_75t_R``
   * - ``rec_ready``
     - ``clk``
     - 550 ps input delay
     - driven by ``BUFx2_ASAP7_75t_R``
   * - ``rec_data``, ``rec_valid``
     - ``clk``
     - 550 ps output delay
     - 10 fF load
   * - ``apb_*`` inputs
     - ``pclk``
     - 4.0 ns input delay
     - driven by ``BUFx2_ASAP7_75t_R``
   * - ``apb_*`` outputs
     - ``pclk``
     - 4.0 ns output delay
     - 5 fF load

The trace input has no backpressure. The record stream is a valid and ready
interface, and ``rec_ready`` loads only the two-entry output register beside
the pins.

Power
-----

The block's power pins are VDD and VSS on M9. Static IR drop inside the block
is at most 3.0% per rail, measured from the M9 pins, of which 1.0% is in the
slices and 2.0% in the top. Any drop in the chip's grid above the block comes
on top of it. The block draws 196.3 mW at the top's workload at TT, the
four slices included (run 015).

Scan
----

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Through
   * - 0 to 7
     - ``clk``
     - slice S0, then S1
   * - 8 to 15
     - ``clk``
     - slice S2, then S3
   * - 16 to 18
     - ``clk``
     - top registers
   * - 19
     - ``pclk``
     - top registers

``scan_en`` is 1 in ``shift``, where both clocks run at 100 MHz, and 0 in
``func``. The scan flops have inverting outputs, so each chain inverts from
flop to flop. Each slice adds 506 or 507 flops to each chain that runs through
it. The top's own chains 16 to 19 hold 2,544, 2,545, 2,544 and 92 flops, and
chains 0 to 15 hold 1,012 to 1,014 flops with the two slices on each (run
008).

Firmware duties
---------------

The block relies on the probe firmware and host software for the following:

* The probe's cycle-count threshold must keep every interval within 32
  blocks. A longer interval is closed with zero cycles and sets
  ``STATUS.INTERVAL_LIMIT``.
* After every core reset the host discards any partial frame, restarts its
  parser and then sets ``CTRL.STREAM_EN``. No record leaves the block before
  that.
* The block map is written and read only while ``CTRL.ENABLE`` is 0. A map
  data access while it is 1 ends with ``apb_slverr`` and has no effect.

Revisions
---------

The ECO revision has the base's outline, pins, ports, power grid, placement
and clock tree. It differs in these places:

.. list-table::
   :header-rows: 1

   * - Where
     - Base
     - ECO revision
   * - execution count of a bucket (bits 23:0)
     - wraps
     - holds at 0xFFFFFF
   * - slice ``STATUS`` bits 7:2
     - read 0, writes ignored
     - carry flag of banks 0 to 5, set by a cycle-sum carry-out, write 1 to
       clear
   * - slice pins ``reg_wdata[7:2]``
     - not read, no timing arcs
     - captured by pin registers, with setup and hold arcs in the slice
       views
   * - walker stall
     - set when any slice has fewer than 4 credits
     - set only when a slice that the next group addresses lacks the
       credits that the group needs
   * - slice registers
     - base
     - six pin registers added, and each bank's two spare flops used as its
       carry and flag registers
   * - top registers
     - base
     - none added, the stall register's input logic replaced

Host software reads and clears the carry flags through the top's slice
register access, as for the other ``STATUS`` bits. The stall rule needs no
software change.

Derivative
----------

The derivative has the base's ports, pins in the same order along the same
edges, clocks, modes, port budgets, scan chains and power grid, with
``BANKS`` = 8 and so 4,096 buckets and eight SRAMs in each slice. Its
outlines are its own:

.. list-table::
   :header-rows: 1

   * - Level
     - Base and ECO revision
     - Derivative
   * - ``tre_slice``
     - 80 x 137.7 um
     - 80 x 172.26 um
   * - ``tre_top``, the L's bounding box
     - 362.88 x 336.96 um, notch from (181.44, 168.48) um
     - 362.88 x 406.08 um, notch from (181.44, 203.04) um

The slice's ``CONFIG`` register reads 8, and host software that sizes its
histogram from that register needs no other change. The derivative's base
has neither ECO. Its ECO revision has both on the same outlines and pins,
and its slice ``STATUS`` carries eight carry flags in bits 9 to 2, read and
cleared through the top's slice register access as in the base's ECO
revision (Interface, "Saturating count and carry flags").

Hand-off views
--------------

``make handoff`` collects the views of all four from the final databases,
the base in ``build/handoff/base``, the ECO revision in ``build/handoff/eco``,
the derivative in ``build/handoff/b8`` and its ECO revision in
``build/handoff/b8-eco``, and first rebuilds any level whose layout is out of
date. The file ``MANIFEST`` in each folder holds the SHA-256 sum of every
view and is checked with ``sha256sum -c MANIFEST``.

.. list-table::
   :header-rows: 1

   * - Files
     - Origin
     - Notes
   * - ``tre_top.lef``
     - ``write_abstract_lef`` on the routed top
     - obstructions on every layer over the L outline, notch left free
   * - ``tre_top_SS.lib``, ``tre_top_TT.lib``, ``tre_top_FF.lib``
     - ``write_timing_model`` on the routed top, one session per corner
     - written in ``func``
   * - ``tre_slice.lef``, ``tre_slice_SS.lib``, ``tre_slice_TT.lib``,
       ``tre_slice_FF.lib``
     - the same commands on the routed slice
     - the views with which the top is built and timed
   * - ``tre_top.v``, ``tre_slice.v``
     - ``write_verilog`` after fill
     - no filler or tap cells, no supply connections
   * - ``tre_top.spef``, ``tre_slice.spef``
     - OpenRCX with the kit's extraction rules
     - one file for all three corners
   * - ``tre_top_func.sdc``, ``tre_top_shift.sdc``, ``tre_slice_func.sdc``,
       ``tre_slice_shift.sdc``
     - ``write_sdc`` after the flow's SDC of each level is read on the final
       database at the slow corner
     - one file per level and mode, plain SDC
   * - ``tre_top.gds``, ``tre_slice.gds``
     - the routed top with the slice layout merged in, and the slice alone
     - SRAM cells empty
   * - ``tre_top/``, ``tre_slice/``
     - the final database, netlist and SPEF of each level, and its timing
       reports at SS and FF in both modes
     - as the flow wrote them

Each Liberty file holds one cell, whose arcs OpenSTA derives from the routed
netlist, its extracted parasitics and, for the top, the slice models. Each
corner is written in a session that loads that corner alone, because with
several corners loaded the fast model takes the slow clock-to-output delays.
Inputs carry setup and hold constraints against ``clk`` or ``pclk``, outputs
carry clock-to-output delays over their load, and each clock carries the
block's insertion delay as ``min_clock_tree_path`` and
``max_clock_tree_path``. The constraints are read without the inputs'
driving cells, which the model would otherwise count into every arc.

The models carry no on-chip variation derate, since the chip applies its own
to them as to any other cell. The top's models keep the SRAM derate and the
slice's models carry none, which leaves them exact because every slice output
is registered and no slice arc passes through an SRAM. Any top arc that
passes through an SRAM is an estimate.
The models are written in ``func``, where ``scan_en`` is held at 0. Neither
model has an arc on ``scan_en``, whose timing in ``shift`` rests on the
block's own sign-off with the ``shift`` SDC. The unread slice inputs
``reg_wdata[15:1]`` (the base) or ``reg_wdata[15:8]`` and ``reg_wdata[1]`` (the ECO revision) have no arc either.

The port budgets count from the mean clock arrival at the block's registers,
whereas the models count from the clock port. Their hold constraints and
clock-to-output delays therefore contain the insertion delay, and their setup
constraints are negative. The chip's clock tree is expected to balance the
block as a sink with the insertion delay of its model.

The project's SDCs place each port budget against the register clock pin
whose arrival lies nearest the mean arrival over the level's registers, with
a helper of the sign-off tool that runs only in OpenSTA or OpenROAD. The
hand-off SDCs are those constraints written out by ``write_sdc`` on the final
database, so that any timer reads them. Each input and output delay is the
budget in ps (450 for the trace input, 550 for the record stream, 4,000 for
APB, 600 at the slice ports) with ``-reference_pin`` naming that register
clock pin, which makes the budget count from the clock's arrival there. The
pin was chosen at the slow corner. Other constraints are as in the flow's
SDC: clocks, uncertainty, derates, loads, driving cells and the mode's case
analysis on ``scan_en``.

The abstract is written with each layer's obstruction widened to the layer's
extent, and the notch is then cut out of every obstruction to leave it to the
chip. ``SIZE`` gives the bounding box, because ASAP7's technology LEF defines
no overlap layer to describe the L outline. Neither abstract carries antenna
data. One extraction rule set serves every corner, and each SPEF is read at
all three. For flat timing, the slice SPEF is read once for each instance
(``u_slice0`` to ``u_slice3``) with ``read_spef -path``. The SRAM cells in
the GDS are empty because the kit's SRAMs have no layout.

Measured figures
----------------

Figures of the routed databases at this RTL: the base and its ECO
revision of run 017 (every level rebuilt, the tops routed, repaired and
fixed in rounds), the derivative's slices of run 014, its top of run 015
and its ECO revision of run 016. Every level gives
SIGNOFF PASS. Timing is on extracted parasitics with 5% OCV, and each top
is timed with its own revision's slice views. Port skew is the worst over
the corners. IR drop is on the specification's macro power, for the level alone
and, at the top, with its slice's drop added (scripts/ir_drop_sum.py).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tre_slice``, base
     - ``tre_top``, base
     - ``tre_slice``, ECO
     - ``tre_top``, ECO
   * - cells in the final netlist
     - 24,337
     - 48,290
     - 24,599
     - 48,388
   * - worst setup slack, SS
     - +52.3 ps
     - +11.7 ps
     - +8.1 ps
     - +11.9 ps
   * - worst hold slack, FF
     - +9.4 ps
     - +5.1 ps
     - +9.4 ps
     - +5.1 ps
   * - clock insertion, mean at SS / TT / FF
     - 233.8 / 174.6 / 140.8 ps
     - 583.1 / 438.6 / 355.2 ps
     - as the base
     - as the base
   * - port skew
     - 9.8 ps
     - 36.8 ps
     - 9.9 ps
     - 36.8 ps
   * - static IR drop, worst rail
     - 0.39%
     - 1.43%
     - 0.39%
     - 1.43%
   * - static IR drop, both levels added
     - none
     - 1.77%
     - none
     - 1.77%
   * - power, TT
     - 40.8 mW (``+test=drains``)
     - 196.3 mW (``+test=workload``, the four slices included)
     - 40.8 mW (``+test=drains``)
     - 196.5 mW (``+test=workload``, the four slices included)
   * - walk rate of the contended-slice case (``+test=credits``)
     - none, the slice has no walker
     - 0.9719 blocks a cycle
     - none
     - 1.0000 blocks a cycle

The derivative and its ECO revision:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tre_slice``, derivative
     - ``tre_top``, derivative
     - ``tre_slice``, derivative's ECO
     - ``tre_top``, derivative's ECO
   * - cells in the final netlist
     - 30,717
     - 47,972
     - 31,082
     - 48,070
   * - worst setup slack, SS
     - +75.0 ps
     - +1.7 ps
     - +45.2 ps
     - +1.9 ps
   * - worst hold slack, FF
     - +7.3 ps
     - +3.0 ps
     - +7.3 ps
     - +3.0 ps
   * - clock insertion, mean at SS / TT / FF
     - 245.5 / 185.3 / 150.9 ps
     - 568.3 / 427.3 / 346.3 ps
     - 245.4 / 185.2 / 150.8 ps
     - 568.3 / 427.3 / 346.3 ps
   * - port skew
     - 12.8 ps
     - 15.5 ps
     - 12.8 ps
     - 15.5 ps
   * - static IR drop, worst rail
     - 0.37%
     - 1.44%
     - 0.37%
     - 1.44%
   * - static IR drop, both levels added
     - none
     - 1.80%
     - none
     - 1.80%
   * - power, TT
     - 52.3 mW (``+test=drains``)
     - 242.3 mW (``+test=workload``, the four slices included)
     - 52.4 mW (``+test=drains``)
     - 242.6 mW (``+test=workload``, the four slices included)
   * - walk rate of the contended-slice case (``+test=credits``)
     - none, the slice has no walker
     - 0.9860 blocks a cycle
     - none
     - 1.0000 blocks a cycle

