# PDCR: polarization demultiplexer and carrier-phase recovery

The PDCR block separates the two polarizations of one digital subcarrier of a
self-coherent dual-polarization 16QAM receiver and removes its carrier phase.
It takes four symbols per cycle at 1.125 GHz (4.5 GBd), equalizes them with a
2x2 butterfly FIR whose taps adapt by the constant-modulus rule in its
differential-phase form (radius-directed in tracking), seeds the taps from a
Stokes-space estimate, and derotates every symbol by a test-phase search that
serves both polarizations. It is built in ASAP7 as four hardened `pdcr_slice`
partitions, each with two 64x64 register files, inside a `pdcr_top` that
holds the tap engine, the phase combiner, the seed engine with two 256x64
SRAMs, and the register port.

![Routed pdcr_top with its four slices](doc/images/pdcr_top_route.png)

**Status: release 1.0**, commit c806b94. One
`make signoff SIGNOFF_RELEASE=--release` from an empty build folder at that
commit built both steppings and gave SIGNOFF PASS under the release bars
for all four configurations: `pdcr_slice` (run slice-route-16), `pdcr_top`
(top-route-13), `pdcr_slice_b` (slice-eco-2) and `pdcr_top_b` (top-eco-2).
The project's own checks passed, 10 of 10 on stepping A and 4 of 4 on
stepping B (runs/release-1.0.rst). Each final layout is byte for byte the
one of an earlier run (slice-route-15, top-route-12, slice-eco-1,
top-eco-1), and the tables below name those runs. The routed block has
119,703 cells. The RTL is frozen as of commit ece1d78 (see the plan, RTL
freeze). Stepping B, the two functional changes after netlist freeze, is a
patch of stepping A's routed levels. Commits after the release add two
stepping B bench runs, a configuration for each change alone and a GDS
merge without header dates, and leave every final DEF as it is. What is
not signed off or not proved is listed under Open items. Figures name the
run that made them (`runs/runs.csv`, `runs/signoff.csv`, and a record per
deciding run in `runs/`).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.125 GHz (888.8 ps) at SS 0.63 V 100 C with 5% OCV | setup slack: slice +29.8 ps, top +23.3 ps (sign-off); flat block +17.8 ps | slice-route-15, top-route-12 |
| hold, SS and FF | 8 ps uncertainty | slice +11.8 ps, top +12.4 ps (sign-off, FF); flat +12.0 ps at FF in func and shift | slice-route-15, top-route-12 |
| throughput | 4 symbols per cycle, 4.5 GBd | 4.0 symbols per cycle, 4.5 GBd (bench run `workload`) | slice-route-15, top-route-12 sign-off |
| clock insertion | at most 595 ps at SS with OCV | 430.5 ps flat | top-route-12, `make check-clock-tree` |
| clock skew | at most 100 ps | 90.8 ps flat over every `clk` sink, early against late with no common-path credit; 72.6 ps between registers that exchange data, credited; slice alone 13.7 ps, the top's own registers 43.2 ps (sign-off) | top-route-12, slice-route-15 |
| SLVT share | at most 32% of cells | slice 15.3%, top 20.1%, block 17.2% | slice-route-15, top-route-12, `make check-cells` |
| placed cells | about 116,000 | 119,703 routed (4 x 18,082 + 47,375), +3.2% | slice-route-15, top-route-12, `make check-cells` |
| SRAM macros | 10 | 10 (8 x 64x64, 2 x 256x64) | |
| test phases | 8 to 12 | 12 | synthesis-count.rst |
| adaptation loop | at most 15 cycles | 13 | RTL, unit bench `tests/unit/run_tap_phase_units.sh` |
| window sums to phase | at most 10 cycles | 9 | RTL, phase combiner unit bench |
| partition outline | near 1.4:1, 46% utilization, M1 to M6; at most 7,200 um2 | 93.7 x 68.9 um core (1.36:1), die 7,175.3 um2, 46.0% at the floorplan, 48.9% placed with taps, buffers and spare gates | slice-route-15 |
| top | M1 to M7, channels at most 12 um, samples west, symbols east, register port south; at most 54,500 um2 | 169.4 x 321.3 um die (54,427.6 um2), channels 8.05 um, pin sides checked | top-route-12, `make check-floorplan-pdcr_top` |
| static IR drop | 3% per rail: 1.0% in a slice, 2.0% at the top | slice 0.80%, top 0.76% (each slice at its own run's 9.64 mW) | slice-route-15, top-route-12 |
| scan | full scan, 16 chains, clock gating | 3 chains in each slice, 4 at the top, shift simulation through every chain passes | `make check-scan-pdcr_slice check-scan-pdcr_top` |
| spare gates | about 1% of each level's cells | slice 165 cells (0.99%), top 407 (0.86% after the clock balancing's hold buffers) | slice-route-15, top-route-12 |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | slice 100% lines and 98.3% branches, top 98.3% and 97.4%; mutants slice 29/30 and 18/20, top 30/30 and 20/20 | slice-route-15, top-route-12, runs/mutants.rst |

The sign-off runs and the project's checks of this table are one
`make signoff SIGNOFF_RECORD=--record` from an empty build folder at commit
86b2d91 (runs/worst-paths.rst gives its worst paths). The release run
built the same layouts again and its sign-off gave the same figures
(runs/release-1.0.rst). The top's DRC ran
on 113 of the die's 561 windows and the slice's on 36 of 80, as the sign-off
command reports; both found no violation outside the rules that stock
blocks break too.

SRAM timing rests on typical-only views with a 10% derate, so figures on
paths through the SRAMs are estimates.

## Stepping B

Stepping B adds the two changes after netlist freeze (interface
specification, Stepping B): the cross taps take half the diagonal taps'
step in tracking, and `CTRL.PRE_DEROT` (bit 8) sends the symbols out before
derotation through one new slice pin, `cfg_pre_derot`. Its RTL is stepping
A's with the patches under `eco/`, and its layouts are stepping A's routed
levels patched by a script (runs/eco-stepping-b.rst).

| target | specification | stepping B | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS at both levels | slice: SIGNOFF PASS, 30 passed; top: SIGNOFF PASS, 31 passed, `levels` over the stepping B slice; both under the release bars | slice-eco-2, top-eco-2 (release 1.0) |
| cells added or moved | at most 2% of a level's cells | slice 96 added (7 of them spares), 102 removed, 0 moved; top 45 added, 13 removed, 0 moved | slice-eco-1, top-eco-1 |
| frozen | floorplan, macros, grid, clock tree | `frozen` passes at both levels: outline, ports, pins, placement and clock tree, with the new pin, flops and removed cells excepted | slice-eco-1, top-eco-1 |
| setup, hold | as stepping A | slice +29.8 / +11.8 ps, top +23.4 / +12.4 ps; flat +17.7 / +12.0 ps | slice-eco-1, top-eco-1, `make checks-b` |
| clock skew | at most 100 ps | 91.0 ps flat over every sink, no common-path credit | top-eco-1, `make checks-b` |
| static IR drop | 1.0% in a slice, 2.0% at the top | slice 0.76%, top 0.76% | slice-eco-1, top-eco-1 |
| equivalence with the patched RTL | proved | slice: final netlist proved; top: final netlist proved through the patched synthesis (RTL to patched synthesis, then that netlist to the final one register by register), scan enable held at 0 and glitch rule off for the two clocks | `make equiv-final-b` at commit 37e5aee |
| bench | stepping B's runs | 13 runs pass on stepping B and 12 of them fail on stepping A's RTL; coverage and mutants pass at both levels | CI (`make bench-b`); slice-eco-2, top-eco-2 with the first nine runs |
| each change alone | own configuration per level, proved, signed off | ECO 1 at the top, ECO 2 in the slice and at the top: configurations `pdcr_top_eco1`, `pdcr_slice_eco2`, `pdcr_top_eco2`; ECO 2 slice and top SIGNOFF PASS (29 and 30 passed); ECO 1 top SIGNOFF FAIL on coverage and mutants, which pass in `--only` runs since its list gained a seeded start; each change's synthesis and the ECO 2 slice's final netlist proved | eco2-slice-1, eco2-top-1, eco1-top-1 |

## Documents

| document | content |
|---|---|
| [doc/interface.rst](doc/interface.rst) | ports, number formats, arithmetic, registers, resets: the specification the testbench checks |
| [doc/plan.rst](doc/plan.rst) | units, loop budgets, sizing, clocks, partition budgets, floorplan, power grid, clocking, scan |
| [doc/integration.rst](doc/integration.rst) | hand-off views and what the integrating team must know |
| [doc/design_review.rst](doc/design_review.rst) | review findings, their fixes and the tests that cover them |
| [doc/test_plan.rst](doc/test_plan.rst) | the testbench runs and what each checks |
| [runs/](runs/) | the runs table (runs.csv) and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | the synthesis, layout, simulation and equivalence tools, their versions and the step each runs |

## Building and checking

The project needs the installed design tools listed in tools/README.rst, the
open tools that they and the sign-off command use (OpenROAD, Yosys,
Verilator, KLayout), the ASAP7 platform under `$FLOW_HOME/platforms/asap7`,
and the sign-off command `signoff` (version 1.6d), which is the project's
sign-off: only its SIGNOFF PASS counts as signed off.

The test command, which CI runs through `.ci/run`:

    make check

It validates the sign-off configurations, runs the reference model's checks,
runs the unit benches and stepping B's bench runs (which must pass on
stepping B's patched RTL and fail on stepping A's), plays each change's
own bench list on its patched RTL, runs
`signoff run --only lock,design,bench,mutants,coverage` at both levels, takes the
partition through synthesis, floorplan, scan and placement, proves the
synthesized and placed partition equal to the RTL, runs the early sign-off
of both levels, and runs the project's own floorplan, four-state reset, scan
shift and negative checks. It ends with a line `N passed, N failed`.

Other targets:

| target | does |
|---|---|
| `make synth-slice synth-top` | synthesis of each level |
| `make place-slice place-top` | floorplan, scan and placement |
| `make gds-slice final-views-slice` | clock tree, routing, finishing, GDS and timing views of the partition |
| `make gds-top` | the same for the top, over the routed partition |
| `make checks` | the project's own checks beside sign-off (flat timing, clock tree, cells, scan, reset) |
| `make stepping-b-rtl synth-slice-b synth-top-b` | stepping B's RTL, a copy of the frozen RTL with the patches under `eco/`, and its synthesis |
| `make eco-slice eco-top` | stepping B's layouts, stepping A's routed levels patched by flow/eco_layout.tcl |
| `make checks-b` | the project's own layout checks on stepping B (scan, flat timing, clock tree) |
| `make handoff` | GDS, LEF, Liberty at three corners, netlist, SPEF and one SDC a mode of both levels of both steppings, under `build/handoff/` |
| `make eco1-top eco2-slice eco2-top` | each change alone, patched into stepping A's routed levels in `build/eco1` and `build/eco2`; `make eco1-bench eco2-bench` plays each change's bench list, `make signoff-change-NAME` runs sign-off checks on its configuration |
| `make signoff` | rebuild both steppings from a clean checkout to GDS and run the sign-off command on all four configurations and the project's own checks; `SIGNOFF_RECORD=--record` renews `runs/signoff.csv`, `SIGNOFF_RELEASE=--release` judges by the release bars |

`build/` holds every result and is not committed.

## Open items

Done for stepping A: the specification, the reference model, the RTL of
every unit at full size with `TEST_PHASES` = 12, frozen as of commit
ece1d78; the self-checking testbench (twelve runs, coverage and mutants at
both levels in CI); constraints of both levels in both modes; synthesis,
floorplan, scan, placement with spare gates, clock tree, routing, the
top's clock balancing on its routed database, GDS and timing views of both
levels; sign-off of both levels and the project's own checks, all passing
in one `make signoff` from an empty build folder. The outline goals of the
limits are met (slice 7,175.3 of 7,200 um2, top 54,427.6 of 54,500 um2).

Done for stepping B: the specification (interface, Stepping B), the
reference model's stepping option and eight generated cases, thirteen bench
runs that pass on stepping B's RTL and catch stepping A's (in CI), the RTL
as patches under `eco/` applied by `make stepping-b-rtl`, synthesis of
both levels proved equal to the patched RTL, the plan (plan, Stepping B)
and its review (design review, Review of stepping B), the layout patch of
both levels, the sign-off of both levels and the project's scan, flat
timing and clock checks on stepping B in the release run, the hand-off
views of both steppings (`make handoff`), and each change alone with its
own configuration per level (runs/eco-changes.rst).

Release 1.0 is commit c806b94 (runs/release-1.0.rst). Commits after it
change no final layout.

Open:

- Stepping B's top is proved equal to the patched RTL only through a
  chain of two proofs, with no single proof of the final netlist, and with
  the glitch rule off for its two clocks. The tops of each change alone
  have only their synthesis proved by the equivalence tool.
- ECO 1 alone has no SIGNOFF PASS at the top: its whole run (eco1-top-1)
  failed coverage and mutants because its bench list never started the
  seed engine. The seeded case added since makes both pass in `--only`
  runs, but the whole run was not repeated (runs/eco-changes.rst; design
  review, B5).
- Four stepping B bench runs came after the release: `b_valid_gaps` and
  `b_angle_threshold`, which kill the two mutants that the first nine runs
  let through (`--only mutants` in a scratch clone: top 30 of 30 and 20 of
  20, slice 29 of 30 and 18 of 20), `b_seeded_tracking` (the seed engine
  in stepping B) and `b_pre_derotation_acquisition` (`PRE_DEROT` without
  the cross step). No whole sign-off of stepping B has run with them.
- The top's own registers spread over 43.2 ps at sign-off against the
  plan's 25 ps. The block-wide spread that the limit binds is 90.8 ps; the
  seed engine's last early branch needs less delay than one buffer adds
  (plan, Clocking; runs/top-clock-balance.rst).
- The clock balancing delays the seed SRAMs' clocks, and hold repair then
  added 377 buffers at their inputs, which takes the block to 119,703
  cells, +3.2% from about 116,000.
