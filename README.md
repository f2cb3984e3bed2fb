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

This is release 1.0 of the block. Two revisions share one outline and one
set of pins: the base, and the ECO revision with ECO A (saturating counts and
carry flags) in the four slices and ECO B (the walker stalls only for the
slices that the next group addresses) in the top. Timing is at SS (setup) and
FF (hold) with 5% OCV and the specification's uncertainty, on extracted
parasitics of the routed databases. Every figure that crosses an SRAM rests on
its typical-only view with a 10% derate and is an estimate. The RTL and both
outlines are frozen (commit 66f796d for the RTL; doc/specification.rst,
"Freeze"). The base figures are from the rebuild of 53da67b from a clean
checkout (runs/008), the ECO figures from ECO A's attempt 7 (4a270dc) and
ECO B's attempt 2 (b9d6803) on those databases (runs/009).

| Target | Required | Base | ECO revision | Run |
|---|---|---|---|---|
| Core clock, slice | 1.0 GHz at SS | setup +62.3 ps, TNS 0 | setup +5.5 ps, TNS 0 (a carry register; the add-and-forward loop +51.8 ps) | 008, 009 |
| Core clock, top | 1.0 GHz at SS | setup +22.0 ps, TNS 0 | setup +22.0 ps, TNS 0 (stall register +68.2 ps, base +63.1 ps) | 008, 009 |
| Hold at FF | no violation | slice +10.7 ps, top +8.3 ps | slice +11.0 ps, top +8.3 ps | 008, 009 |
| Flat timing, both levels | no violation in any mode or corner | worst setup +22.0 ps (func, SS), worst hold +8.3 ps (FF); inside a slice +62.3 ps, across the levels +154.4 ps | worst setup +5.6 ps (inside a slice), +22.0 ps at the top, +154.2 ps across the levels; worst hold +8.3 ps (FF) | 008, 009, `make own-checks`, `make own-eco-checks` |
| Slice registers against the top's | balanced | -11.9 to -0.2 ps flat, -11.5 to +0.2 ps on the views (SS) | as the base (tree frozen) | 008 |
| Throughput | one block per cycle | 1.0 (4,070 blocks in 4,070 cycles) | 1.0 | bench `+test=workload` |
| ECO B's gain | the base stalls, the ECO revision does not | contended-slice walk 0.9719 blocks a cycle | 1.0000 | bench `+test=credits`, 009 |
| Results against the reference model | exact | 12 top runs and 4 slice runs pass | 12 top runs and 4 slice runs pass | `make ci` |
| ECO size | at most 1.5% of cells added or moved | | slice 268 of 365 (256 new, 12 renamed spare flops, none moved); top 103 of 714 (none moved, 6 swept) | 009 |
| ECO equivalence | routed netlist equal to the patched RTL | | proved at both levels (`equiv`); frozen placement, clock tree, outline and pins pass | 009 |
| Engine size | about 131,000 placed instances (corrected to about 145,000 by the trial synthesis) | 145,045 cells (4 x 24,335 + 47,705), taps and fill left out | 146,166 (4 x 24,591 + 47,802) | 008, 009 |
| `BANKS` | 6 to 10, nearest 131,000 | 6 (3,072 buckets, 27 SRAMs) | 6 | runs/001 |
| Slice utilization at start | 46% | 46.1% (80 x 137.7 um) | frozen | runs/002 |
| Channels between partitions | at most 12 um | 11.97 um between slices, on the L outline | frozen | `make own-checks` |
| SLVT share | at most 35% | slice 11.3%, top 6.0%, whole 9.5% | slice 11.8%, top 6.1%, whole 9.9% | `make own-checks`, `make own-eco-checks` |
| Static IR drop | at most 3% (slice 1%, top 2%) | slice 0.39%, top 1.43%, both together 1.77% (VDD), 1.68% (VSS) | slice 0.39%, top 1.43%, both together 1.77% (VDD), 1.68% (VSS) | 008, 009 |
| Power, TT | | slice 40.8 mW, top 193.8 mW with the slices | slice 40.8 mW, top 194.0 mW | 008, 009 |
| Coverage | 90% of lines and branches | top 100% and 99.8%, slice 100% and 100% | top 100% and 99.8%, slice 100% and 100% | `make ci`, 009 |
| Mutants caught, design bench alone | 85% of 30, 70% of 20 | top 28 of 30 and 19 of 20; slice 27 of 30 and 19 of 20 | top 29 of 30 and 19 of 20; slice 26 of 30 and 19 of 20 | `make ci`, 009 |
| Sign-off | SIGNOFF PASS at every level | SIGNOFF PASS at both levels with `--release` | SIGNOFF PASS at both levels with `--release` | 008, 009 |

## Status

Release 1.0: both revisions are signed off. `signoff run --release` gives
SIGNOFF PASS on all four configurations with signoff/pending empty: the base
slice (29 checks) and top (30 checks), and the ECO slice (30)
and top (31). Each ECO is proved equivalent to its patched RTL,
with 268 of 365 and 103 of 714 cells added and moved. The own checks pass on
both revisions, and `make handoff` writes the views of both
(doc/integration.rst).

The base's levels were rebuilt from a clean checkout (53da67b) with an
empty build folder by one `make signoff` (runs/008), and the ECO revision was
made by `make` on those databases. One `make signoff` on a clean checkout
(8cc6e0d) with that build folder, every stage up to date by content, then ran
`signoff run` whole on all four configurations (SIGNOFF PASS each, with
`lock` not applicable outside the project's workspace) and every own check of
both revisions, and ended "every step passed"
(runs/excerpts/make_signoff_both.txt). A rebuild of both revisions from an
empty build folder in one pass has not been run.

Open and known weak points:

* ECO A's route leaves 31 router markers beside new cells after three
  attempts. The sign-off command's DRC and LVS pass on the ECO slice.
* The ECO slice's worst setup is +5.5 ps, on a carry register off the
  add-and-forward loop.
* ECO B's gain in the bench is small (about two cycles for each pass of the
  test chain), and the ECO bench's one-block-a-cycle check on that case has
  a thin margin (doc/verification.rst).

## Use

The test command, which `.ci/run` calls, is:

    make -j3 ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels,
`--only lock,design,bench` on both levels of the ECO revision (from the
patched copy that `make eco-src` writes), the slice flow through global
placement with its stage checks and the floorplan check
(scripts/check_floorplan.tcl), and `signoff run --early` on the placed slice
and the synthesized top.

| Target | What it does |
|---|---|
| `make slice-gds`, `make top-gds` | each base level to its routed database, GDS and layout picture |
| `make eco-src` | the ECO revision's sources: rtl/, tb/ and models/ copied with the patches in eco/ applied |
| `make eco-slice-gds`, `make eco-top-gds` | ECO A and ECO B by their scripts on the routed base databases, then fill, reports and GDS |
| `make signoff` | both levels of both revisions to GDS, `signoff run` whole on each, then every own check; fails where one fails (hours, outside CI) |
| `make own-checks`, `make own-eco-checks` | the own checks alone on the current databases of each revision |
| `make handoff` | the views of both revisions for chip integration in build/handoff (doc/integration.rst) |
| `make model` | the Murphi models of the credit flow (base and ECO B rules) and one bank pipeline |
| `make bank-proof`, `make eco-proof`, `make eco-bank-bench` | the bank pipeline proved on z3, base and patched, and the patched bank's unit bench |

The own checks are scripts/flat_timing.tcl, scripts/scan_shift.sh with
scripts/scan_compose.py, scripts/xcheck.sh, scripts/vt_share.tcl,
scripts/check_outline.tcl and scripts/ir_drop_sum.py
(doc/verification.rst, "Own checks"). Neither SDC limits slew on clock paths,
so clock-pin slew is left to the sign-off command's own limit.

Tools: Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout,
rumur (for `make model`), SymbiYosys with z3 (for the proofs), the ASAP7
platform of OpenROAD-flow-scripts where it is installed ($FLOW_HOME), and the
machine's `signoff` command, which is the project's sign-off: only its
SIGNOFF PASS counts as signed off.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of both levels, one module per file |
| models/ | the project's simulation models of the two SRAM macros |
| tb/ | the top-level testbench, its reference model and the slice testbench |
| eco/ | ECO A and ECO B: RTL and bench patches, and the scripts that make them on the routed databases |
| tests/cases/ | the bank proof, the patched bank's unit bench and the own checks' benches |
| model/ | Murphi models of the credit flow (with the ECO B rule as a variant) and one bank pipeline |
| sdc/ | constraints by clock and interface for `func` and `shift` |
| flow/ | Yosys and OpenROAD scripts, one per stage, and make fragments |
| signoff/ | sign-off configurations, the locked limits and open items |
| scripts/ | the project's own checks |
| doc/ | the specification, interface, review table, test plan and integration notes |
| runs/ | the run table and a record of each run that decided something |
