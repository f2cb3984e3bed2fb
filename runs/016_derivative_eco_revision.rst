The derivative's ECO revision at the repaired RTL, and the own checks of three products
=======================================================================================

This run makes the derivative's ECO revision on the derivative's routed
databases of run 015 and signs it off, and runs the own checks that run
015 left out. Stages were run by ``make b8-eco-top-gds``, the checks by
``make own-eco-checks``, ``make b8-own-checks`` and
``make b8-own-eco-checks``, and ``signoff run`` by hand, at eight threads
for the ECO B route and four for the sign-off run. A release pass of
the base (``make signoff``) from a clean checkout ran beside them and is
reported at the end.

ECO A on the derivative's slice
-------------------------------

Make started ECO A again, because its key holds the ECO files, which had
changed since the ECO slice of run 014 was made. The detailed route ended
with no marker in its first attempt (1,203, 351, 310, 0) and the stage
took 1,471 s. The routed database it wrote has the same SHA-256 as run
014's, which the final stage's key holds, so the final stage did not run
again and the ECO slice of run 014 stands, with its sign-off run (SIGNOFF
PASS, 30 checks, 381 of 460 cells; runs/excerpts/014_tre_slice_b8_eco_signoff.txt).

ECO B on the derivative's top
-----------------------------

ECO B started from the fixed derivative top of run 015. It added 103
cells (20 spares used besides), moved none, and swept the five gates of
the base stall rule (``_77282_`` to ``_77286_``). The ECO route took 1,624
s and ended with no marker in its first attempt (300, 26, 11, 3, 3, 0).
The flow's own report on the ECO top read setup +1.9 ps at SS and hold
+3.0 ps at FF.

The configuration took the new figures: the ``[frozen]`` exceptions name
the five swept gates (run 012's three gates no longer exist at this RTL),
and the limit is 719 cells, 1.5% of the fixed derivative top's 47,972
(scripts/cell_count.tcl on its fix.odb; it was 710 from run 011's 47,363).

The ECO top gives SIGNOFF PASS, 30 checks, run with ``--record``
(runs/excerpts/016_tre_top_b8_eco_signoff.txt), since the configuration
had no recorded figures. Its worst setup path is that of the derivative's
top, the record output's spare data through the FIFO SRAM's typical-only
view.

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivative top (run 015)
     - Derivative's ECO top
   * - setup, SS
     - +1.7 ps
     - +1.9 ps
   * - hold, FF
     - +3.0 ps
     - +3.0 ps
   * - power, TT, the slices included
     - 242.3 mW
     - 242.6 mW
   * - IR drop, top / both levels, VDD
     - 1.435% / 1.796%
     - 1.436% / 1.797%
   * - cells added and moved
     - none
     - 103 of 719
   * - contended-slice walk (``+test=credits``)
     - 0.9860 blocks a cycle
     - 1.0000 blocks a cycle

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Product
     - Flat timing, worst setup / hold (ps)
     - SLVT, top / slice / flat
     - IR, both levels, VDD / VSS
     - Scan, X propagation, outline, clock spacing
   * - base ECO revision
     - +10.9 / +0.5
     - 8.49% / 11.79% / 10.70% of 146,780
     - 1.773% / 1.679%
     - pass (outline is shared with the base)
   * - derivative
     - +12.0 / +3.0
     - 6.34% / 14.68% / 12.34% of 170,840
     - 1.796% / 1.705%
     - pass, 7 channels at most 12.0 um
   * - derivative's ECO revision
     - +11.1 / +3.0
     - 6.50% / 15.18% / 12.76% of 172,398
     - 1.797% / 1.707%
     - pass (outline is shared with the derivative)

The clock-spacing check found no ECO-routed shape closer to a clock wire
than its rule on any ECO level: 0 of 21,055 shapes in the base ECO slice
and 0 of 8,395 in its top, 0 of 23,749 in the derivative's ECO slice and 0
of 8,532 in its top. Excerpts are in runs/excerpts/016_own_*.txt.

Release pass
------------

A pass of ``make signoff`` started at 1fa3961 from a clean clone with an
empty build folder, beside the work above, with the route lock shared with
it. The base slice rebuilt to the figures of run 014 (setup +50.7 ps, hold
+9.5 ps, 40.8 mW) and gave SIGNOFF PASS (28 checks, 846 s). The top's
detailed route was then stopped by the kernel's out-of-memory killer
(17.3 GB resident), while the derivative's ECO top sign-off, the
derivative's own checks and the pass's own ECO A ran beside it. A small
guard script had paused the route when memory ran short, which holds its
memory, so the kernel still chose it. The pass was stopped and started
again in the same folder, where it went on from the top's global route
with ECO A held back while memory was short.

The restarted pass rebuilt the same databases as the working build: the
SHA-256 of the slice's final database and of the top's global-route,
detailed-route, repair, fix and final databases equal those in the working build
folder, so the stages repeat exactly at their fixed thread counts. The
top's detailed route took 1,925 s and the repair 1,958 s. The slice's
second sign-off run gave SIGNOFF PASS again (685 s).

The pass then ran to its end: ``make signoff: every step passed``, 13,796 s
at ``-j3`` for the second invocation (runs/excerpts/016_make_signoff_release.txt).

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup, SS (ps)
     - Hold, FF (ps)
     - Power, TT (mW)
     - Sign-off
   * - ``tre_slice``
     - +50.7
     - +9.5
     - 40.8
     - SIGNOFF PASS, 28 checks (846 s, and 685 s in the second invocation)
   * - ``tre_top``
     - +10.6
     - +0.5
     - 196.3
     - SIGNOFF PASS, 29 checks (2,939 s)
   * - ``tre_slice_eco``
     - +10.8
     - +9.6
     - 40.8
     - SIGNOFF PASS, 29 checks, 274 cells (890 s)
   * - ``tre_top_eco``
     - +11.1
     - +0.5
     - 196.5
     - SIGNOFF PASS, 30 checks, record check passed, 103 cells (3,360 s)

Every own check passed in the pass: flat timing of both revisions (worst
setup +10.6 and +10.9 ps, hold +0.5 ps), scan shift and X propagation on
all four levels, SLVT share, the outline, IR drop of both levels (1.771%
and 1.773% on VDD) and clock spacing. The figures equal those of the
working build. The top's fix took 2,667 s and ECO B 1,189 s. ECO A took
7,827 s, about an hour of it held back by the guard, and again left 256
markers after its three attempts. Its markers fell pass by pass exactly as in
the working build, and its figures and report are the same, but its routed
database differs in bytes from the working build's, and so do ECO B's
databases after it. The cause was not looked for.

The pass's runs marked the lock check not applicable, because the clone lay
outside the workspace that holds the locked limits, so they did not compare
signoff/ with the lock. The working checkout's runs of the same
configurations passed that check. This is one pass of the base product and
its ECO revision, in two invocations of ``make signoff`` in one build
folder. The derivative's pass was not made, so the release is not complete.

Not run
-------

The derivative's release pass (``make signoff-b8``) was not started, since
both passes do not end in one session.
