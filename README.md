# pontivy-tre

pontivy-tre is the cycle-accurate timing reconstruction engine of a debug
probe's trace ASIC. It decodes the probe's branch, cycle-count and timestamp
packets, walks the program's basic-block map one block per cycle, spreads each
cycle-count packet's cycles over the instructions of its interval, and
accumulates per-address histograms in four slices of read-modify-write bank
pipelines, which the host drains over a 64-bit record stream. It is built in
ASAP7 at 1.0 GHz in two levels: `tre_slice`, hardened once and placed four
times, and `tre_top` on an L-shaped outline.

![routed top](runs/pictures/tre_top_routed.png)

The routed top (run 007), signal metal M2 to M7: S0 and S1 in the northwest
quarter, S2 and S3 in the southeast, the two map SRAMs and the top's logic in
the elbow, and the notch left empty for another block.

## Targets and results

Timing is at SS (setup) and FF (hold) with 5% OCV and the specification's
uncertainty, on extracted parasitics of the routed databases. Every figure
that crosses an SRAM rests on its typical-only view with a 10% derate and is
an estimate. The RTL and both outlines are frozen (commit 66f796d for the
RTL; doc/specification.rst, "Freeze").

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock, slice | 1.0 GHz at SS | setup +62.3 ps, TNS 0 (routed) | runs/005, d4d7958 |
| Core clock, top | 1.0 GHz at SS | setup +24.4 ps, TNS 0 (routed) | runs/007, 371c37e |
| Hold at FF | no violation | slice +10.7 ps, top +1.7 ps | runs/005, runs/007 |
| Flat timing, both levels | no violation in any mode or corner | worst setup +23.9 ps (func, SS), worst hold +1.7 ps (FF); inside a slice +62.3 and +10.6 ps, across the levels +91.2 and +23.1 ps | runs/007, `make own-checks` |
| Throughput | one block per cycle | 1.0 (4,070 blocks in 4,070 cycles) | bench `+test=workload` |
| Results against the reference model | exact | 12 top runs and 4 slice runs pass | `make ci` |
| Engine size | about 131,000 placed instances | 144,985 cells in the final netlists (4 x 24,335 + 47,645), taps and fill left out | runs/007, `make own-checks` |
| `BANKS` | 6 to 10, nearest 131,000 | 6 (3,072 buckets, 27 SRAMs) | runs/001 |
| Slice utilization at start | 46% | 46.1% (80 x 137.7 um) | runs/002 |
| Channels between partitions | at most 12 um | 11.97 um between slices, on the L outline | runs/007, `make own-checks` |
| SLVT share | at most 35% | slice 11.3%, top 6.2% (routed) | runs/007, `make own-checks` |
| Static IR drop | at most 3% (slice 1%, top 2%) | slice 0.37%, top 1.34%, both together 1.67% (VDD) | runs/005, runs/007 |
| Coverage | 90% of lines and branches | top 100% and 99.8%, slice 100% and 100% | `make ci` |
| Mutants caught | 85% of 30, 70% of 20 | top 28 of 30 and 19 of 20; slice 29 of 30 and 19 of 20 | `make ci`, f4c9ce5 |
| Sign-off | SIGNOFF PASS at both levels | slice SIGNOFF PASS; top SIGNOFF PASS (29 checks; its record row written by that run) | runs/005, runs/007 |

## Status

Both levels are routed to GDS at 1.0 GHz. `signoff run` gives SIGNOFF PASS
whole on the slice and on the top, the top in the `--record` run that wrote
its row in runs/signoff.csv. The project's own checks (flat timing in
both modes at three corners, scan shift through every chain of both levels,
the four-state reset simulation of both final netlists, SLVT share, the
outline and channels, and the IR drop of both levels added) run in
`make signoff` and `make own-checks`.

Open: the engine is about 145,000 cells against about 131,000, because the
top's own logic is more than twice the plan's estimate; the locked planned
sizes are twice the requirements' estimates (see signoff/pending); at a
release only the design's own bench counts for mutants, and the top's
workload run alone catches 25 of the slice's 30 (doc/verification.rst).
The design is not signed off until one `make signoff` run from a clean
checkout passes at both levels.

## Use

The test command, which `.ci/run` calls, is:

    make -j3 ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels,
the slice flow through global placement with its stage checks and the
floorplan check (scripts/check_floorplan.tcl), and `signoff run --early` on
the placed slice and the synthesized top.

| Target | What it does |
|---|---|
| `make slice-gds`, `make top-gds` | each level to its routed database, GDS and layout picture |
| `make signoff` | both levels to GDS, `signoff run` whole on each (slice first), then every own check; fails where one fails (hours, outside CI) |
| `make own-checks` | the own checks alone on the current databases |
| `make handoff` | the views for chip integration in build/handoff (doc/integration.rst) |
| `make model` | the Murphi models of the credit flow and one bank pipeline |

The own checks are scripts/flat_timing.tcl, scripts/scan_shift.sh with
scripts/scan_compose.py, scripts/xcheck.sh, scripts/vt_share.tcl,
scripts/check_outline.tcl and scripts/ir_drop_sum.py
(doc/verification.rst, "Own checks"). Neither SDC limits slew on clock paths,
so clock-pin slew is left to the sign-off command's own limit.

Tools: Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout,
rumur (for `make model`), the ASAP7 platform of OpenROAD-flow-scripts where it
is installed ($FLOW_HOME), and the machine's `signoff` command, which is the
project's sign-off: only its SIGNOFF PASS counts as signed off.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of both levels, one module per file |
| models/ | the project's simulation models of the two SRAM macros |
| tb/ | the top-level testbench, its reference model and the slice testbench |
| model/ | Murphi models of the credit flow and one bank pipeline |
| sdc/ | constraints by clock and interface for `func` and `shift` |
| flow/ | Yosys and OpenROAD scripts, one per stage, and make fragments |
| signoff/ | sign-off configurations, the locked limits and open items |
| scripts/ | the project's own checks |
| doc/ | the specification, interface, review table, test plan and integration notes |
| runs/ | the run table and a record of each run that decided something |
