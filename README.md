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

**Status: not signed off.** The partition `pdcr_slice` gives SIGNOFF PASS
(run slice-route-8 at commit 6832bf0). The top `pdcr_top` is routed to GDS
(top-route-4 at commit 558abfd); its full sign-off passed 28 checks,
among them slack, clocks, DRC, LVS, IR drop and levels, and failed only
`structure`, on the unread write-data bits 31 to 18. Those bits are now
listed with their reason (commit 2753f9d) and `--only structure` passes,
but the whole top run has not been repeated, so the top has no SIGNOFF PASS
yet. The project's own checks pass except the block's cell count, which is
listed in `signoff/pending`. Figures below name the run that made them
(`runs/runs.csv`, `runs/signoff.csv`, and a record per deciding run in
`runs/`).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.125 GHz (888.8 ps) at SS 0.63 V 100 C with 5% OCV | setup slack: slice +21.0 ps, top +34.3 ps (sign-off); flat block +14.9 ps | slice-route-8, top-route-4 |
| hold, SS and FF | 8 ps uncertainty | slice +11.4 ps, top +8.2 ps (sign-off); flat +8.8 ps func, +6.6 ps shift, FF | slice-route-8, top-route-4 |
| throughput | 4 symbols per cycle, 4.5 GBd | 4.0 symbols per cycle, 4.5 GBd (bench run `workload`) | slice-route-8 sign-off |
| clock insertion | at most 595 ps at SS with OCV | 439.0 ps flat | top-route-4, `make check-clock-tree` |
| clock skew | at most 100 ps | 72.7 ps flat; slice alone 26.4 ps | top-route-4, slice-route-8 |
| SLVT share | at most 32% of cells | slice 14.9%, top 28.5%, block 20.9% | slice-route-8, top-route-4, `make check-cells` |
| placed cells | about 116,000 | 146,009 routed (4 x 20,354 + 64,593), about 119,000 at placement | `make check-cells`; open |
| SRAM macros | 10 | 10 (8 x 64x64, 2 x 256x64) | |
| test phases | 8 to 12 | 12 | synthesis-count.rst |
| adaptation loop | at most 15 cycles | 13 | RTL, unit bench `tests/unit/run_tap_phase_units.sh` |
| window sums to phase | at most 10 cycles | 9 | RTL, phase combiner unit bench |
| partition outline | near 1.4:1, 46% utilization, M1 to M6 | 91.4 x 66.7 um core (1.37:1), 46.0% at the floorplan, 51.5% placed with taps and buffers | slice-route-8 |
| top | M1 to M7, channels at most 12 um, samples west, symbols east, register port south | 168.0 x 312.9 um die, channels 8.09 um, pin sides checked | top-route-4, `make check-floorplan-pdcr_top` |
| static IR drop | 3% per rail: 1.0% in a slice, 2.0% at the top | slice 0.78%, top 0.80% (each slice at its own run's 9.84 mW) | slice-route-8, top-route-4 |
| scan | full scan, 16 chains, clock gating | 3 chains in each slice, 4 at the top, shift simulation through every chain passes | `make check-scan-pdcr_slice check-scan-pdcr_top` |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | coverage passes at both levels (slice 100% lines, 98.3% branches); mutants slice 29/30 and 18/20, top 30/30 and 20/20 | slice-route-8, top-route-4, runs/mutants.rst |

SRAM timing rests on typical-only views with a 10% derate, so figures on
paths through the SRAMs are estimates.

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
runs `signoff run --only lock,design,bench,mutants` at both levels, takes the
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
| `make signoff` | rebuild every level from a clean checkout to GDS and run the sign-off command and the project's own checks |

`build/` holds every result and is not committed.

## Open items

Done: the specification, the reference model, the RTL of every unit at full
size with `TEST_PHASES` = 12, the self-checking testbench (twelve runs,
mutants at both levels in CI), constraints of both levels in both modes,
synthesis, floorplan, scan, placement, clock tree, routing, GDS and timing
views of both levels, and the project's own checks.

Open:

- The top's full sign-off must be run again for its verdict after the
  `structure` fix. Its DRC ran on 113 of the die's 561 windows, as the
  sign-off command reports.
- The routed block has 146,009 cells against about 116,000 (`signoff/pending`,
  `block_cells`). Most of the excess is hold buffers on the scan chains.
- The spare gates that each level should carry for later changes (about 1%
  of its cells) are not placed yet, and the RTL is not yet frozen, so
  coverage joins CI only then.
- `make signoff` has not been run end to end from a clean checkout; its
  stages were run one by one.
- The top's own registers have 34.5 ps of skew against the plan's 25 ps, and
  the slice 26.4 ps against 20 ps; the flat skew of 72.7 ps is within the
  100 ps limit. The 20 ps hold margin in shift mode at the top added 2,093
  buffers, mostly on the scan chains, where the reset paths alone needed it.
- The two functional changes after netlist freeze are not started.
