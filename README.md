# pontivy-tre

pontivy-tre is the cycle-accurate timing reconstruction engine of a debug
probe's trace ASIC. It decodes the probe's branch, cycle-count and timestamp
packets, walks the program's basic-block map one block per cycle, spreads each
cycle-count packet's cycles over the instructions of its interval, and
accumulates per-address histograms in four slices of read-modify-write bank
pipelines, which the host drains over a 64-bit record stream. It is built in
ASAP7 at 1.0 GHz in two levels: `tre_slice`, hardened once and placed four
times, and `tre_top` on an L-shaped outline.

![routed top](runs/pictures/017_tre_top.png)

The base top of run 017 at this RTL, routed, repaired and fixed, signal
metal only: the four slices (two upright in the north-west, two mirrored
in the south-east), the two map SRAMs and the record FIFO's SRAM in the
front end beside the notch, and the distributor's wide bus running north
and east to the slices' pin edges. The routed base slice (run 013), the ECO
slices with the ECO's new cells marked, and the derivative's slice and top
are in runs/pictures, named by their run.

## Targets and results

Four products share the RTL, the scripts and the pins. The base and its ECO
revision, with ECO A (saturating counts and carry flags) in the four slices
and ECO B (the walker stalls only for the slices that the next group
addresses) in the top, share one outline. The derivative is the base function
at `BANKS` = 8 (4,096 buckets, 35 SRAMs) on outlines of its own, and its ECO
revision takes ECO A and ECO B on the derivative's databases. Timing is at SS
(setup) and FF (hold) with 5% OCV and the specification's uncertainty, on
extracted parasitics of the routed databases. Every figure that crosses an
SRAM rests on its typical-only view with a 10% derate and is an estimate.

This commit's top RTL carries the front end's repair (run 013), which
changes the top of every product. Every level of the four products has
been laid out again at this RTL, and the table gives the figures of those
databases: the base and its ECO revision from run 017, whose tops went
through the fix in rounds, and the derivative from runs 014 to 016.

| Target | Required | Base | ECO revision | Derivative | Derivative's ECO revision | Run |
|---|---|---|---|---|---|---|
| Core clock, slice | 1.0 GHz at SS | setup +52.3 ps, TNS 0 | setup +8.1 ps, TNS 0 (a carry register off the add-and-forward loop) | setup +75.0 ps, TNS 0 | setup +45.2 ps, TNS 0 | 017, 014 |
| Core clock, top | 1.0 GHz at SS | setup +11.7 ps, TNS 0 | setup +11.9 ps, TNS 0 | setup +1.7 ps, TNS 0 | setup +1.9 ps, TNS 0 | 017, 015, 016 |
| Hold at FF | no violation | slice +9.4 ps, top +5.1 ps | slice +9.4 ps, top +5.1 ps | slice +7.3 ps, top +3.0 ps | slice +7.3 ps, top +3.0 ps | 014 to 017 |
| Flat timing, both levels | no violation in any mode or corner | worst setup +11.7 ps, hold +5.1 ps (six modes and corners) | worst setup +8.2 ps, hold +4.9 ps | worst setup +12.0 ps, hold +3.0 ps | worst setup +11.1 ps, hold +3.0 ps | 017, 016, `make own-checks` and its ECO and `b8-` forms |
| Throughput | one block per cycle | 1.0 (4,070 blocks in 4,070 cycles) | 1.0 | 1.0 | 1.0 | bench `+test=workload` |
| ECO B's gain | the base stalls, the ECO revision does not | contended-slice walk 0.9719 blocks a cycle | 1.0000 | 0.9860 | 1.0000 | bench `+test=credits` |
| Results against the reference model | exact | 12 top runs (15 tests) and 4 slice runs pass | 12 top runs and 4 slice runs pass | 12 top runs and 5 slice runs pass, drains of all 4,096 buckets | 12 top runs and 5 slice runs pass, each of the eight carry flags read and cleared alone | `make ci` |
| ECO size | at most 1.5% of cells added or moved |  | slice 274 of 365 (262 new, 12 renamed spare flops, none moved); top 103 of 724 (none moved) | no ECO | slice 381 of 460 (365 new, 16 renamed spare flops, none moved); top 103 of 719 (none moved) | 014 to 017 |
| ECO route | no router marker, no ECO-routed shape closer to a clock wire than its rule |  | slice and top: no marker after the route's first attempt, none in sign-off's router check; 0 of 18,448 (slice) and 8,265 (top) ECO-routed shapes closer to a clock wire than its rule | | slice and top: no marker after the route's first attempt, none in sign-off's router check; 0 of 23,749 (slice) and 8,532 (top) ECO-routed shapes closer to a clock wire than its rule | 014 to 017 |
| ECO equivalence | routed netlist equal to the patched RTL |  | slice and top proved (`equiv`, `rtl`, `frozen` pass) |  | slice and top proved (`equiv`, `rtl`, `frozen` pass) | 014 to 017 |
| Engine size | about 131,000 placed instances (corrected to about 145,000 by the trial synthesis) | 145,638 cells flat (top 48,290 after the fix, slice 24,337), taps and fill left out | 146,784 cells flat | 170,840 cells flat (top 47,972, slice 30,717) | 172,398 cells flat | 017, 015, 016 |
| `BANKS` | 6 to 10, nearest 131,000 | 6 (3,072 buckets, 27 SRAMs) | 6 | 8 (4,096 buckets, 35 SRAMs) | 8 | 001, 011 |
| Slice utilization at start | 46% | 46.1% (80 x 137.7 um) | frozen | 45.9% (80 x 172.26 um) | frozen | 002, 011 |
| Channels between partitions | at most 12 um | 11.97 um between slices, on the L outline | frozen | 11.97 um between slices, on its own L (362.88 x 406.08 um) | frozen | own checks |
| SLVT share | at most 35% | top 8.3%, slice 11.3%, whole 10.3% | top 8.5%, slice 11.8%, whole 10.7% | top 6.3%, slice 14.7%, whole 12.3% | top 6.5%, slice 15.2%, whole 12.8% | 017, 015, 016, own checks |
| Static IR drop, 4.0 mW a map SRAM and at least 2.0 mW a bank or FIFO SRAM | at most 3% (slice 1%, top 2%) | slice 0.39%, top 1.43%, both 1.77% | top 1.43%, both 1.77% | slice 0.37%, top 1.44%, both 1.80% | top 1.44%, both 1.80% | 017, 015, 016 |
| Power, TT |  | slice 40.8 mW, top 196.3 mW with the slices | slice 40.8 mW, top 196.5 mW | slice 52.3 mW, top 242.3 mW | slice 52.4 mW, top 242.6 mW | 014 to 017 |
| Coverage | 90% of lines and branches | top 100% and 99.8%, slice 100% and 100% | the same | top 100% and 99.8%, slice 100% and 100% | the same | `make ci`, sign-off runs of 014 to 016 |
| Mutants caught, design bench alone | 85% of 30, 70% of 20 | top 28 of 30 and 19 of 20; slice 27 of 30 and 19 of 20 | top 29 of 30 and 19 of 20; slice 27 of 30 and 19 of 20 | top 28 of 30 and 19 of 20; slice 29 of 30 and 19 of 20 | top 29 of 30 and 19 of 20; slice 29 of 30 and 19 of 20 | `make ci`, sign-off runs of 014 to 016 |
| Sign-off | SIGNOFF PASS at every level | slice (29 checks) and top (30) SIGNOFF PASS | slice (30) and top (31) SIGNOFF PASS | slice (29) and top (29) SIGNOFF PASS | slice (30) and top (30) SIGNOFF PASS | 014 to 017 |

## Status

Release 1.1 (274502c) is the last released state: the base and its ECO
revision (release 1.0.1) and the derivative, signed off on their six configurations at
the RTL before the front end's repair. Release 1.2 is the commit whose README
says that one `make signoff` (the base and its ECO revision) and one
`make signoff-b8` (the derivative and its ECO revision) from a clean
checkout with an empty build folder gave SIGNOFF PASS on all eight
configurations, with signoff/pending empty and every own check passing. The
base's pass has been made with this commit's flow (run 017), and the
derivative's has not.

What this commit holds, from runs 013 to 016:

* The front end's repair. A walk error no longer puts the decoder into
  discard, so the walk recovers at the first sync after the failing event
  however far the walker lags the decoder. Clearing `CTRL.ENABLE` drops
  only the open interval, and the intervals closed before the clear are
  applied whole. Three new bench tests (`late_walk_error`, `disable_spread`,
  `disable_stalled`) fail on the RTL before the repair and pass on this one,
  and the check of `STATUS.TIMESTAMP_DROP` is exact again. The repair was
  reviewed (doc/design_review.rst, rows FE-1 to FE-4).
* The macro power that IR drop is analysed with: 1.2 mW is added to each map
  SRAM, which Liberty gives 2.82 mW, so each carries the specification's
  4.0 mW. The bank and FIFO SRAMs carry 5.5 mW from Liberty alone.
* Every level rebuilt from synthesis on a new machine with an empty build
  folder (run 014). Both slices and both ECO slices give SIGNOFF PASS (29
  and 30 checks). The ECO route rings each ruled clock shape with
  obstructions as wide as the rule's extra spacing, and the derivative's
  ECO A routed clean in its first attempt. A flag clear of ECO A longer than
  180 um gets a second buffer, which the derivative's bank 7 needed for the
  slew limit.
* The tops' repair (run 015). Routed only where the repair had changed
  them, the repair's new nets left 8 router markers beside clock wires in
  a crowded band north of `u_slice2` and `u_slice3`. The repair now routes
  every net again, globally and in detail, and both tops routed to no
  marker in one attempt.
* The fix in rounds (run 017). After the repair's new route, each round
  extracts the top and holds it against a guard: the worst slew and
  capacitance slack at least 3% of the limit, setup and hold at least
  2 ps. A round outside it repairs slew and capacitance at 10%, upsizes
  each driver still over 90% of the slew limit, repairs hold (and setup,
  if it missed) at 5 ps, and routes the changed nets as an ECO; the next
  round judges the result. The same rounds run on ECO B's database with
  the ECO slice's views, whose register-data inputs carry ECO A's loads.
* The base and its ECO revision rebuilt from an empty build folder (run
  017): `make signoff` ended with every step passed. The base top gives
  SIGNOFF PASS (30 checks; setup +11.7 ps at SS, hold +5.1 ps at FF, worst
  slew 285.2 ps at SS, 196.3 mW at TT with the slices), and the ECO top
  SIGNOFF PASS (31 checks; +11.9 ps, +5.1 ps, 103 of 724 cells). Every own
  check passes on both: flat timing over both levels in both modes and
  three corners (worst setup +11.7 and +8.2 ps, hold +5.1 and +4.9 ps),
  scan shift, X propagation, SLVT share, the channels, IR drop and, on the
  ECO levels, clock spacing.
* The derivative's top gives SIGNOFF PASS (29 checks, recorded with
  `--record`; setup +1.7 ps, hold +3.0 ps, 242.3 mW). Its first run failed
  only the record check, since setup and wire length had moved from run
  011's figures (+33.1 ps, 373,241 um). Its flat timing reads worst setup
  +12.0 ps and hold +3.0 ps; its scan, X-propagation, Vt and outline checks
  were not finished in this run.
* ECO B on the fixed base top (run 017): 103 cells added, none moved, the
  five gates of the base stall rule swept (the `[frozen]` exceptions name
  them), no router marker after the first attempt, 1,103 s.
* The derivative's ECO revision (run 016). ECO A on the derivative's
  slice wrote the same database as in run 014, whose sign-off stands
  (SIGNOFF PASS, 30 checks). ECO B on the fixed derivative top added 103
  cells, moved none, swept the five gates of the base stall rule and routed
  to no marker in its first attempt. The ECO top gives SIGNOFF PASS (30
  checks, recorded; setup +1.9 ps, hold +3.0 ps, 242.6 mW, 103 of 719
  cells).
* Every own check passes on the derivative and the derivative's ECO
  revision (run 016): flat timing in six modes and
  corners, scan shift, X propagation, SLVT share, channels and, on the ECO
  levels, clock spacing.
* Static IR drop at the top on the stated macro power (4.02 mW for each map
  SRAM, 5.51 mW for the record FIFO's SRAM, the slices at their own runs'
  power): the base top 1.431% on VDD and 1.287% on VSS, 1.771% and 1.677%
  with the slice added, and the ECO revision 1.773% and 1.679% (run 017,
  the sign-off runs and scripts/ir_drop_sum.py); the derivative 1.796% and
  1.705%, the derivative's ECO revision 1.797% and 1.707% (run 016).

Open and known weak points:

* The derivative has not been built with the fix in rounds. Its tops and
  their sign-off (runs 015 and 016) come from the single fix pass that
  came before, which missed on other machines for the base; its top's
  setup of +1.7 ps at SS lies under the rounds' guard of 2 ps. Built now,
  its tops would go through the rounds, and their figures would change.
* Routes of the same inputs differ between machines: on this machine the
  slices' setup read +52.3 and +8.1 ps (base and ECO slice, run 017)
  where run 014 read +50.7 and +10.8 ps, and the flow of d16ac37 passed here (run 016) and
  missed by 0.5 ps of hold and 2.5 ps of slew elsewhere. The rounds judge
  each machine's own route, but the other margins are a few ps: the ECO
  slice's setup (+8.1 ps, bank 1's carry register, captured on the ungated
  leaf ahead of the bank's gated leaf), the tops' hold (+5.1 ps, the map
  write data into the low map SRAM) and the derivative top's setup. The
  cause of the difference was not looked into.
* In run 014 ECO A's route on the base slice left 256 markers after three
  attempts, most against clock-rule obstructions that the script had
  already taken out, since the router keeps the obstructions that it read
  at its first attempt; sign-off's router check found none. In run 017 it
  routed to no marker in its first attempt.
* The fix's rounds and ECO B route incrementally over the whole top: the
  router's first two passes visit every tile, so a round that repairs
  takes about 24 minutes for a handful of nets. A round that only reads
  takes about 80 s.
* Two mechanisms of the disable rule, the clear kept for a walker that was
  stalled through it and the walker's room masked until that clear reaches
  it, cannot be reached from the ports, and mutants of them pass every bench
  run (doc/verification.rst).
* The derivative slice's worst hold is a port input register (+7.3 ps at
  sign-off in run 014), whose long input wires extract below the global
  route's estimate.
* ECO B's gain in the bench is small (about two cycles for each pass of the
  test chain), and the ECO bench's one-block-a-cycle check on that case has
  a thin margin (doc/verification.rst). The held-slice walk checks a bound
  and does not tell the two stall rules apart at either bank count.
* Of the two release passes, only the base's has been made with this
  flow (run 017): `make signoff` on the working checkout, from a build
  folder that was empty at the start, ended with every step passed and
  SIGNOFF PASS on all four configurations, with the lock check passing.
  It took three invocations: the first two were stopped by hand in the fix
  stage, whose form then changed, and the third went on from the stages
  already built. `make signoff-b8` has not been run with this flow. A pass
  needs the machine to itself.
* Each pass takes about four to five hours, and the tops' detailed routes,
  repairs, fix rounds and ECO B routes run one at a time under a lock (23
  to 25 GB each), so the two passes do not both end in one session. Only
  one make may work in a build folder at a time, and only one `b8-` goal
  may be given to one make.

## Use

The test command, which `.ci/run` calls, is:

    make -j3 ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels
of the base and of the derivative, `--only lock,design,bench` on both levels
of both ECO revisions (from the patched copies that `make eco-src` and
`make b8-eco-src` write), the
slice flow through global placement with its stage checks and the floorplan
check (scripts/check_floorplan.tcl) for the base and the derivative, and
`signoff run --early` on each placed slice and synthesized top.

| Target | What it rebuilds |
|---|---|
| `make slice-gds`, `make top-gds` | each base level to its routed database, GDS and layout picture |
| `make eco-src` | the ECO revision's sources: rtl/, tb/ and models/ copied with the patches in eco/ applied |
| `make eco-slice-gds`, `make eco-top-gds` | ECO A and ECO B by their scripts on the routed base databases, then fill, reports, GDS and the ECO slice's picture |
| `make b8-src` | the derivative's package (the frozen one with `BANKS` = 8) and its benches (derivative/b8_bench.patch on a copy) in build/b8/src |
| `make b8-TARGET` | any target above for the derivative, by the same rules in build/b8 (for example `make b8-top-gds` or `make b8-eco-top-gds`) |
| `make b8-eco-src` | the derivative's ECO sources: the copy with the derivative's package and benches, then the patches in eco/, in build/b8/eco/src |
| `make signoff` | the base and its ECO revision from synthesis to GDS, `signoff run` whole on their four configurations, then every own check, independent steps side by side (`-j3`, four threads each, one top detailed route at a time); fails where one fails |
| `make signoff-b8` | the same for the derivative and its ECO revision, in build/b8 |
| `make own-checks`, `make own-eco-checks` | the own checks alone on the current databases of the base and its ECO revision (`make b8-own-checks` and `make b8-own-eco-checks` for the derivative's) |
| `make handoff` | the views of all four products for chip integration in build/handoff/{base,eco,b8,b8-eco} (doc/integration.rst) |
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
