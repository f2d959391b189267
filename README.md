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

**Status: signed off.** One `make signoff` run at commit c90e988 gave
SIGNOFF PASS at both levels, `pdcr_slice` (run slice-route-14) and
`pdcr_top` (run top-route-10), and the project's own checks passed. The
routed block has 119,319 cells. The RTL is frozen as of commit ece1d78 (see
the plan, RTL freeze). Figures below name the run that made them
(`runs/runs.csv`, `runs/signoff.csv`, and a record per deciding run in
`runs/`).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.125 GHz (888.8 ps) at SS 0.63 V 100 C with 5% OCV | setup slack: slice +29.8 ps, top +22.9 ps (sign-off); flat block +14.8 ps | slice-route-14, top-route-10 |
| hold, SS and FF | 8 ps uncertainty | slice +11.8 ps, top +5.7 ps (sign-off, FF); flat +3.3 ps at FF in func and shift | slice-route-14, top-route-10 |
| throughput | 4 symbols per cycle, 4.5 GBd | 4.0 symbols per cycle, 4.5 GBd (bench run `workload`) | slice-route-14, top-route-10 sign-off |
| clock insertion | at most 595 ps at SS with OCV | 430.5 ps flat | top-route-10, `make check-clock-tree` |
| clock skew | at most 100 ps | 90.4 ps flat between registers that exchange data (see Open items); slice alone 13.7 ps, the top's own registers 45.5 ps (sign-off) | top-route-10, slice-route-14 |
| SLVT share | at most 32% of cells | slice 15.3%, top 20.3%, block 17.3% | slice-route-14, top-route-10, `make check-cells` |
| placed cells | about 116,000 | 119,319 routed (4 x 18,082 + 46,991), +2.9% | slice-route-14, top-route-10, `make check-cells` |
| SRAM macros | 10 | 10 (8 x 64x64, 2 x 256x64) | |
| test phases | 8 to 12 | 12 | synthesis-count.rst |
| adaptation loop | at most 15 cycles | 13 | RTL, unit bench `tests/unit/run_tap_phase_units.sh` |
| window sums to phase | at most 10 cycles | 9 | RTL, phase combiner unit bench |
| partition outline | near 1.4:1, 46% utilization, M1 to M6 | 93.7 x 68.9 um core (1.36:1), 46.0% at the floorplan, 48.9% placed with taps, buffers and spare gates | slice-route-14 |
| top | M1 to M7, channels at most 12 um, samples west, symbols east, register port south | 169.4 x 321.3 um die, channels 8.05 um, pin sides checked | top-route-10, `make check-floorplan-pdcr_top` |
| static IR drop | 3% per rail: 1.0% in a slice, 2.0% at the top | slice 0.80%, top 0.76% (each slice at its own run's 9.64 mW) | slice-route-14, top-route-10 |
| scan | full scan, 16 chains, clock gating | 3 chains in each slice, 4 at the top, shift simulation through every chain passes | `make check-scan-pdcr_slice check-scan-pdcr_top` |
| spare gates | about 1% of each level's cells | slice 165 cells (0.99%), top 407 (1.00%) | slice-route-14, top-route-10 |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | slice 100% lines and 98.3% branches, top 98.3% and 97.4%; mutants slice 29/30 and 18/20, top 30/30 and 20/20 | slice-route-14, top-route-10, runs/mutants.rst |

The sign-off runs and the project's checks of this table are one
`make signoff SIGNOFF_RECORD=--record` at commit c90e988. The top's DRC ran
on 113 of the die's 561 windows and the slice's on 36 of 80, as the sign-off
command reports; both found no violation outside the rules that stock
blocks break too.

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
runs `signoff run --only lock,design,bench,mutants,coverage` at both levels, takes the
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
| `make signoff` | rebuild every level from a clean checkout to GDS and run the sign-off command and the project's own checks; `SIGNOFF_RECORD=--record` renews `runs/signoff.csv` |

`build/` holds every result and is not committed.

## Open items

Done: the specification, the reference model, the RTL of every unit at full
size with `TEST_PHASES` = 12, frozen as of commit ece1d78; the
self-checking testbench (twelve runs, coverage and mutants at both levels
in CI); constraints of both levels in both modes; synthesis, floorplan,
scan, placement with spare gates, clock tree, routing, GDS and timing views
of both levels; sign-off of both levels and the project's own checks, all
passing in one `make signoff`.

Open, none of them a miss of a limit:

- The flat hold slack is 3.3 ps at FF and the flat skew 90.4 ps against
  100 ps: both pass, with less in hand than the top-route-4 layout had
  (8.8 ps and 72.7 ps). The hold margins now pad only what sign-off needs
  (runs/block-cell-count.rst), and the skew follows the spread of the
  top's own registers (next item). The check measures skew between
  registers that exchange data, with their common clock path credited
  (plan, Clocking). The latencies of all registers at SS with OCV, with no
  such credit, span 102.4 ps (328.1 ps at a top register to 430.5 ps in
  slice 1); read as a spread over every pair of registers, the limit would
  be met only if the common path of that pair is credited, which no check
  here computes.
- The top's own registers have 45.5 ps of skew at sign-off against the
  plan's 25 ps: the tree is at 12 ps after it is built and at 30 ps once
  evened on the global routes, and detailed routing spreads it again.
- The `make signoff` run that signed the block off ran in a checkout whose
  build folder had been filled from empty by `make` at the earlier commits
  of the same series; it redid every stage whose inputs had changed, and no
  run has yet started `make signoff` itself from an empty folder.
- The two functional changes after netlist freeze are not started.
