# pontivy-tre

pontivy-tre is the cycle-accurate timing reconstruction engine of a debug
probe's trace ASIC. It decodes the probe's branch, cycle-count and timestamp
packets, walks the program's basic-block map one block per cycle, spreads each
cycle-count packet's cycles over the instructions of its interval, and
accumulates per-address histograms in four slices of read-modify-write bank
pipelines, which the host drains over a 64-bit record stream. It is built in
ASAP7 at 1.0 GHz in two levels: `tre_slice`, hardened once and placed four
times, and `tre_top` on an L-shaped outline.

![routed top](runs/pictures/010_tre_top_base.png)

The routed base top (run 010), signal metal M2 to M7: S0 and S1 in the
northwest quarter, S2 and S3 in the southeast, the two map SRAMs and the
top's logic in the elbow, and the notch left empty for another block. The
released slice, the ECO slice with the ECO's new cells marked, and the
derivative's slice and top are in runs/pictures, named by their run.

## Targets and results

Three products share the RTL, the scripts and the pins. The base and the ECO
revision, with ECO A (saturating counts and carry flags) in the four slices
and ECO B (the walker stalls only for the slices that the next group
addresses) in the top, share one outline. The derivative is the base function
at `BANKS` = 8 (4,096 buckets, 35 SRAMs) on outlines of its own. Timing is at
SS (setup) and FF (hold) with 5% OCV and the specification's uncertainty, on
extracted parasitics of the routed databases. Every figure that crosses an
SRAM rests on its typical-only view with a 10% derate and is an estimate.
The base's figures are those of run 008 and came out the same in this
session's rebuild from an empty build folder (run 010). The ECO figures are
from ECO A and ECO B as run in run 010, the derivative's from the one pass
of `make signoff-b8` (run 011).

| Target | Required | Base | ECO revision | Derivative | Run |
|---|---|---|---|---|---|
| Core clock, slice | 1.0 GHz at SS | setup +62.3 ps, TNS 0 | setup +4.3 ps, TNS 0 (a carry register off the add-and-forward loop) | setup +80.8 ps, TNS 0 | 008, 010, 011 |
| Core clock, top | 1.0 GHz at SS | setup +22.0 ps, TNS 0 | setup +22.6 ps, TNS 0 | setup +33.1 ps, TNS 0 | 008, 010, 011 |
| Hold at FF | no violation | slice +10.7 ps, top +8.3 ps | slice +10.9 ps, top +8.3 ps | slice +5.1 ps, top +9.3 ps | 008, 010, 011 |
| Flat timing, both levels | no violation in any mode or corner | worst setup +22.0 ps (func, SS), worst hold +8.3 ps (FF); inside a slice +62.3 ps, across the levels +154.4 ps | worst setup +4.5 ps (inside a slice), worst hold +8.3 ps (FF) | worst setup +34.1 ps (func, SS), worst hold +5.1 ps (FF, inside a slice) | `make own-checks`, `make own-eco-checks`, `make b8-own-checks` |
| Throughput | one block per cycle | 1.0 (4,070 blocks in 4,070 cycles) | 1.0 | 1.0 (4,070 blocks in 4,070 cycles) | bench `+test=workload` |
| ECO B's gain | the base stalls, the ECO revision does not | contended-slice walk 0.9719 blocks a cycle | 1.0000 | 0.9860 (base function) | bench `+test=credits`, 009, 011 |
| Results against the reference model | exact | 12 top runs and 4 slice runs pass | 12 top runs and 4 slice runs pass | 12 top runs and 5 slice runs pass, drains of all 4,096 buckets | `make ci` |
| ECO size | at most 1.5% of cells added or moved |  | slice 268 of 365 (256 new, 12 renamed spare flops, none moved); top 103 of 714 (none moved, 6 swept) | no ECO | 010 |
| ECO route | no router marker |  | slice 0 markers (31 in run 009), top 0 |  | 010 |
| ECO equivalence | routed netlist equal to the patched RTL |  | proved at both levels (`equiv`); frozen placement, clock tree, outline and pins pass |  | 010 |
| Engine size | about 131,000 placed instances (corrected to about 145,000 by the trial synthesis) | 145,045 cells (4 x 24,335 + 47,705), taps and fill left out | 146,166 (4 x 24,591 + 47,802) | 170,291 (4 x 30,732 + 47,363) | 008, 010, 011 |
| `BANKS` | 6 to 10, nearest 131,000 | 6 (3,072 buckets, 27 SRAMs) | 6 | 8 (4,096 buckets, 35 SRAMs) | 001, 011 |
| Slice utilization at start | 46% | 46.1% (80 x 137.7 um) | frozen | 45.9% (80 x 172.26 um) | 002, 011 |
| Channels between partitions | at most 12 um | 11.97 um between slices, on the L outline | frozen | 11.97 um between slices, on its own L (362.88 x 406.08 um) | own checks |
| SLVT share | at most 35% | slice 11.3%, top 6.0%, whole 9.5% | slice 11.8%, top 6.1%, whole 9.9% | slice 14.7%, top 6.0%, whole 12.3% | own checks |
| Static IR drop | at most 3% (slice 1%, top 2%) | slice 0.39%, top 1.43%, both together 1.77% (VDD), 1.68% (VSS) | slice 0.39%, top 1.43%, both together 1.77% (VDD), 1.68% (VSS) | slice 0.37%, top 1.43%, both together 1.80% (VDD), 1.71% (VSS) | own checks |
| Power, TT |  | slice 40.8 mW, top 193.8 mW with the slices | slice 40.8 mW, top 194.0 mW | slice 52.3 mW, top 240.0 mW | 008, 010, 011 |
| Coverage | 90% of lines and branches | top 100% and 99.8%, slice 100% and 100% | top 100% and 99.8%, slice 100% and 100% | top 100% and 99.8%, slice 100% and 100% | `make ci` |
| Mutants caught, design bench alone | 85% of 30, 70% of 20 | top 28 of 30 and 19 of 20; slice 27 of 30 and 19 of 20 | top 29 of 30 and 19 of 20; slice 26 of 30 and 19 of 20 | top 28 of 30 and 19 of 20; slice 29 of 30 and 19 of 20 | `make ci` |
| Sign-off | SIGNOFF PASS at every level | SIGNOFF PASS at both levels with `--release` | SIGNOFF PASS at both levels with `--release` | SIGNOFF PASS at both levels with `--release` | 010, 011 |

## Status

Release 1.1: the base and the ECO revision (release 1.0.1) and the
derivative at eight banks are signed off. `signoff run --release` gives
SIGNOFF PASS on all six configurations with signoff/pending empty: the base
slice (29 checks) and top (30), the ECO slice (30) and top (31), and the
derivative's slice (29) and top (30). ECO A's route now ends with no router
marker, where release 1.0 left 31 (runs/010). Each ECO is proved equivalent
to its patched RTL, with 268 of 365 and 103 of 714 cells added and moved.
The own checks pass on all three products (the IR sums on the `--release`
reports), and `make handoff` writes the views of all three
(doc/integration.rst).

This session rebuilt every level from an empty build folder through the make
targets, several side by side (runs/010 and runs/011 give the stage times).
The base databases came out the same as in release 1.0. The derivative was
rebuilt by one `make signoff-b8` from a clean checkout with an empty build
folder, synthesis to GDS and its own checks, in 15,796 s at `-j3` beside the
other runs. Its two sign-off steps in that pass could not pass (no record row
in that commit, and the runs written where the top's levels check does not
look, since fixed), so the derivative's verdicts are from `signoff run` on
those databases afterwards (runs/011). One `make signoff` over all three
products from a clean checkout has not been run.

Open and known weak points:

* The ECO slice's worst setup is +4.3 ps (+5.5 ps in release 1.0), on a carry
  register off the add-and-forward loop. The new route gives the path's
  first net 0.3 fF more.
* One ECO-routed shape on the ECO slice lies closer to a clock wire than the
  tree's non-default rule (18 nm against 36 nm, M3), because the router holds
  the tree's wires fixed and does not apply their rule to new wires beside
  them. Sign-off's routing check, which holds such nets to the LEF's
  spacing, passes.
* ECO B's gain in the bench is small (about two cycles for each pass of the
  test chain), and the ECO bench's one-block-a-cycle check on that case has
  a thin margin (doc/verification.rst).
* The derivative's slice has +5.1 ps of hold at FF, against +10.7 ps in the
  base's slice.
* At eight banks the held-slice walk loses only 3 of 570 cycles, so that case
  tests the stall rule less than at six banks, and the bench does not check
  the loss.

## Use

The test command, which `.ci/run` calls, is:

    make -j3 ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels
of the base and of the derivative, `--only lock,design,bench` on both levels
of the ECO revision (from the patched copy that `make eco-src` writes), the
slice flow through global placement with its stage checks and the floorplan
check (scripts/check_floorplan.tcl) for the base and the derivative, and
`signoff run --early` on each placed slice and synthesized top.

| Target | What it rebuilds |
|---|---|
| `make slice-gds`, `make top-gds` | each base level to its routed database, GDS and layout picture |
| `make eco-src` | the ECO revision's sources: rtl/, tb/ and models/ copied with the patches in eco/ applied |
| `make eco-slice-gds`, `make eco-top-gds` | ECO A and ECO B by their scripts on the routed base databases, then fill, reports, GDS and the ECO slice's picture |
| `make b8-src` | the derivative's package (the frozen one with `BANKS` = 8) and its benches (derivative/b8_bench.patch on a copy) in build/b8/src |
| `make b8-TARGET` | any target above for the derivative, by the same rules in build/b8 (for example `make b8-top-gds`) |
| `make signoff` | all three products from synthesis to GDS, `signoff run` whole on all six configurations, then every own check, independent steps side by side (`-j3`, four threads each, one top detailed route at a time); fails where one fails |
| `make signoff-b8` | the same for the derivative alone, in build/b8 |
| `make own-checks`, `make own-eco-checks`, `make b8-own-checks` | the own checks alone on the current databases of each product |
| `make handoff` | the views of all three products for chip integration in build/handoff/{base,eco,b8} (doc/integration.rst) |
| `make model` | the Murphi models of the credit flow (base and ECO B rules) and one bank pipeline |
| `make bank-proof`, `make eco-proof`, `make eco-bank-bench` | the bank pipeline proved on z3, base and patched, and the patched bank's unit bench |

The own checks are scripts/flat_timing.tcl, scripts/scan_shift.sh with
scripts/scan_compose.py, scripts/xcheck.sh, scripts/vt_share.tcl,
scripts/check_outline.tcl, scripts/ir_drop_sum.py and, for the ECO revision,
scripts/eco_clock_spacing.tcl (doc/verification.rst, "Own checks"). Neither
SDC limits slew on clock paths, so clock-pin slew is left to the sign-off
command's own limit.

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
| derivative/ | the derivative's bench patch |
| eco/ | ECO A and ECO B: RTL and bench patches, the scripts that make them on the routed databases, and the ECO picture |
| tests/cases/ | the bank proof, the patched bank's unit bench and the own checks' benches |
| model/ | Murphi models of the credit flow (with the ECO B rule as a variant) and one bank pipeline |
| sdc/ | constraints by clock and interface for `func` and `shift` |
| flow/ | Yosys and OpenROAD scripts, one per stage, and make fragments |
| signoff/ | sign-off configurations, the locked limits and open items |
| scripts/ | the project's own checks |
| doc/ | the specification, interface, review table, test plan and integration notes |
| runs/ | the run table and a record of each run that decided something |
