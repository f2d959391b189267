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

![Routed pdcr_top of stepping E with its four slices](doc/images/pdcr_top_e_route.png)

The design as it stands is **stepping E**: stepping D with five faults of
the top mended (interface specification, Stepping E), its top laid out anew
over stepping D's slice at the same outline and pins. Its RTL is stepping
D's with the three patches under `eco/stepping_e/`. At commit d485f00 in
the working build folder, the steps of `make signoff` ran one by one and
gave SIGNOFF PASS for both levels: `pdcr_slice_e` (run slice-e-3, 28
passed) and `pdcr_top_e` (top-e-8, 29 passed, `levels` over that slice),
with the project's own checks of stepping E (10 of 10) and the top pin check
passing (runs/stepping-e-layout.rst). A fresh clone's `make signoff` at
commit 6fdc69b then rebuilt both levels byte for byte and gave SIGNOFF PASS
for `pdcr_slice_e` (slice-e-4, 29 passed, `record` included) and
`pdcr_top_e` (top-e-9, 30 passed), the own checks (10 of 10), the top pin
check and the hand-off folder. No release has been made of stepping E: its
hand-off views are not committed and no run has judged it by the release
bars.

**Release 1.2 is commit cf1a098** (release 1.1 was 96f84f5, release 1.0
c806b94), with steppings A to D, all signed off under the release bars at
that commit (runs/release-1.2.rst, runs/release-1.1.rst). The released
steppings stay as released and carry the five faults below. They are
rebuilt by `make signoff` at their release's commit, which also runs the
scripts that patch stepping A's routed levels into stepping B
(`flow/eco_layout.tcl`), change stepping B's top by metal into stepping C
(`flow/metal_eco.tcl`) and build each change alone (`flow/eco_changes.mk`).
Those scripts stay in the tree, but from this stepping on neither `make
signoff` nor CI runs them, and they are known to run at commit cf1a098.
The patches under `eco/` remain part of every later stepping's RTL.

| fault (interface specification, Stepping E) | steppings A to D | stepping E |
|---|---|---|
| the differential-phase term holds 16QAM 28 to 37 degrees from a quarter turn between the polarizations | carried | mended |
| a `START` in the seed state, or in the cycle before the seed load, shows the seed state or takes the load; `START` with `KEEP_TAPS` leaves the seed engine running | carried | mended |
| `reg_ack` after a `reg_rst_n` pulse shorter than a cycle shows the acknowledge in flight; requests raised just after `rst_n` falls are lost | carried | mended |
| the acquisition count lags the state by a cycle after `START` with `KEEP_TAPS`, at the end of acquisition and after a seed load | carried | mended |
| samples of the last 7 seed cycles enter the new windows and the tap update when samples flow through the seed | carried | mended |

The port tests of these faults (`make tests-e`, `make tests-e-released`)
pass 26 of 26 on stepping E's RTL and fail 26 of 26 on the RTL of each of
steppings A, B, C and D. Figures name the run that made them
(`runs/runs.csv`, `runs/signoff.csv`, and a record per deciding run in
`runs/`). The RTL of stepping A is frozen as of commit ece1d78 (plan, RTL
freeze); later steppings are patches of it.

## Targets and results

The figures of stepping E come from the runs at commit d485f00
(runs/stepping-e-layout.rst); stepping D's, which stepping E's slice
repeats byte for byte, are in the section Stepping D.

| target | specification | stepping E | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS at both levels | slice: SIGNOFF PASS, 28 passed; top: SIGNOFF PASS, 29 passed, `levels` over the slice | slice-e-3, top-e-8 |
| core clock | 1.125 GHz (888.8 ps) at SS 0.63 V 100 C with 5% OCV | setup slack: slice +22.4 ps, top +35.3 ps (sign-off); flat block +17.6 ps | slice-e-3, top-e-8, `make checks-e` |
| hold, SS and FF | 8 ps uncertainty | slice +12.7 ps, top +12.1 ps (sign-off); flat +11.6 ps at FF | slice-e-3, top-e-8, `make checks-e` |
| throughput | 4 symbols per cycle, 4.5 GBd | 4.0 symbols per cycle, 4.5 GBd (bench run `workload`) | both sign-offs |
| clock insertion | at most 595 ps at SS with OCV | 398.9 ps flat | `make checks-e` |
| clock skew | at most 100 ps | 90.8 ps flat over every `clk` sink, early against late with no common-path credit; 76.1 ps between registers that exchange data, credited | `make checks-e` |
| SLVT share | at most 32% of cells | slice 21.5%, top 22.7%, block 21.9% | `make checks-e` |
| placed cells | about 116,000; at most stepping C's 119,703 | 113,273 (4 x 17,170 + 44,593), -2.4% | `make checks-e` |
| logic power | stepping D's goals: slice at most 3.15 mW, top at most 6.88 mW | slice 3.068 mW, top 6.298 mW | slice-e-3, top-e-8 (`goals`) |
| top pins and outline | stepping C's size, pins, layers and positions | 169.398 x 321.3 um, 451 pins each equal to stepping C's | `make check-lef-pins-e` |
| static IR drop | 1.0% in a slice, 2.0% at the top | slice 0.37%, top 0.94% | slice-e-3, top-e-8 |
| scan | full scan, 16 chains | 16 chains, shift simulation through every chain passes; longest 1,593 flops (top), slices 759, `reg_clk` 117 | `make checks-e` |
| adaptation loop | at most 15 cycles | 13 | plan, Stepping E |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | slice 100% lines, 98.2% branches, 28/30 and 18/20; top 97.7% lines, 96.2% branches, 28/30 and 15/20 (two survivors in the new reset synchronizers, Open items) | slice-e-3, top-e-8 |
| bench | every run of the list | 12 of 12 runs (`tb/stepping_e_runs.txt`, stepping D's runs on stepping E's cases); 26 of 26 port tests; 5 of 5 runs of `rst_n` asserted again before the port has left the previous reset, 93,463 trials, latest acknowledge 16 `reg_clk` cycles after `rst_n` rises and 15 after `reg_req` (the Resets section's bounds) | CI (`make bench-e tests-e tests-e-twice`, 33 of 33 checks passed at f2527a2); `tests-e-twice` at 6847f6b (runs/stepping-e-layout.rst) |
| equivalence | final netlists equal to the RTL | slice: synthesized and final netlists EQUIVALENT; top: synthesized netlist and the final one through it EQUIVALENT, and the final one in one proof (26 s), with the tap engine's open read past its sixth slot taken as any value beside stepping D's two proofs on stepping E's RTL; a damaged final top gives a difference | `make equiv-e equiv-final-e-top-one equiv-final-e-top-one-negative` at d485f00 |

No timing figure includes coupling between nets: sign-off does not analyse
crosstalk, and every repairing stage of the layout runs with its buffering
against switching neighbours off (Tools, Files).

## Stepping A

Stepping A is the block as frozen at netlist freeze, with 119,703 routed
cells. Its figures come from the release 1.1 run at commit 96f84f5, which
the release 1.2 run at cf1a098 repeated with identical layouts.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.125 GHz (888.8 ps) at SS 0.63 V 100 C with 5% OCV | setup slack: slice +29.8 ps, top +23.3 ps (sign-off); flat block +17.8 ps | slice-route-18, top-route-15 |
| hold, SS and FF | 8 ps uncertainty | slice +11.8 ps, top +12.4 ps (sign-off, FF); flat +12.0 ps at FF in func and shift | slice-route-18, top-route-15 |
| throughput | 4 symbols per cycle, 4.5 GBd | 4.0 symbols per cycle, 4.5 GBd (bench run `workload`) | slice-route-18, top-route-15 sign-off |
| clock insertion | at most 595 ps at SS with OCV | 430.5 ps flat | top-route-15, `make check-clock-tree` |
| clock skew | at most 100 ps | 90.8 ps flat over every `clk` sink, early against late with no common-path credit; 72.6 ps between registers that exchange data, credited; slice alone 13.7 ps, the top's own registers 43.2 ps (sign-off) | top-route-15, slice-route-18 |
| SLVT share | at most 32% of cells | slice 15.3%, top 20.1%, block 17.2% | slice-route-18, top-route-15, `make check-cells` |
| placed cells | about 116,000 | 119,703 routed (4 x 18,082 + 47,375), +3.2% | slice-route-18, top-route-15, `make check-cells` |
| SRAM macros | 10 | 10 (8 x 64x64, 2 x 256x64) | |
| test phases | 8 to 12 | 12 | synthesis-count.rst |
| adaptation loop | at most 15 cycles | 13 | RTL, unit bench `tests/unit/run_tap_phase_units.sh` |
| window sums to phase | at most 10 cycles | 9 | RTL, phase combiner unit bench |
| partition outline | near 1.4:1, 46% utilization, M1 to M6; at most 7,200 um2 | 93.7 x 68.9 um core (1.36:1), die 7,175.3 um2, 46.0% at the floorplan, 48.9% placed with taps, buffers and spare gates | slice-route-18 |
| top | M1 to M7, channels at most 12 um, samples west, symbols east, register port south; at most 54,500 um2 | 169.4 x 321.3 um die (54,427.6 um2), channels 8.05 um, pin sides checked | top-route-15, `make check-floorplan-pdcr_top` |
| static IR drop | 3% per rail: 1.0% in a slice, 2.0% at the top | slice 0.80%, top 0.76% (each slice at its own run's 9.64 mW) | slice-route-18, top-route-15 |
| scan | full scan, 16 chains, clock gating | 3 chains in each slice, 4 at the top, shift simulation through every chain passes | `make check-scan-pdcr_slice check-scan-pdcr_top` |
| spare gates | about 1% of each level's cells | slice 165 cells (0.99%), top 407 (0.86% after the clock balancing's hold buffers) | slice-route-18, top-route-15 |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | slice 100% lines and 98.3% branches, top 98.3% and 97.4%; mutants slice 30/30 and 18/20, top 30/30 and 20/20 | slice-route-18, top-route-15, runs/mutants.rst |

The sign-off runs and the project's checks of this table are the release
1.1 run at commit 96f84f5 (runs/release-1.1.rst). It built the same layouts
as release 1.0 and the run `make signoff SIGNOFF_RECORD=--record` at commit
86b2d91 (runs/worst-paths.rst gives their worst paths), and its figures are
theirs. The top's DRC ran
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
| sign-off | SIGNOFF PASS at both levels | slice: SIGNOFF PASS, 31 passed; top: SIGNOFF PASS, 32 passed, `levels` over the stepping B slice; both under the release bars | slice-eco-4, top-eco-4 (release 1.1) |
| cells added or moved | at most 2% of a level's cells | slice 96 added (7 of them spares), 102 removed, 0 moved; top 45 added, 13 removed, 0 moved | slice-eco-4, top-eco-4 (`goals`) |
| frozen | floorplan, macros, grid, clock tree | `frozen` passes at both levels: outline, ports, pins, placement and clock tree, with the new pin, flops and removed cells excepted; the grid and the macro and slice places by the project's frozen grid check, which compares every special wire and via of `VDD` and `VSS` and every block's place with stepping A's final layout | slice-eco-4, top-eco-4, `make checks-b` (`check-frozen-grid-b`) |
| setup, hold | as stepping A | slice +29.8 / +11.8 ps, top +23.4 / +12.4 ps; flat +17.7 / +12.0 ps | slice-eco-4, top-eco-4, `make checks-b` |
| clock skew | at most 100 ps | 91.0 ps flat over every sink, no common-path credit | `make checks-b` in the release 1.1 run |
| static IR drop | 1.0% in a slice, 2.0% at the top | slice 0.76%, top 0.76% | slice-eco-4, top-eco-4 |
| equivalence with the patched RTL | proved | slice: final netlist proved; top: final netlist proved through the patched synthesis (RTL to patched synthesis, then that netlist to the final one register by register), scan enable held at 0 and glitch rule off for the two clocks | `make equiv-final-b` at commit 37e5aee |
| bench | stepping B's runs, at most twelve | 11 runs (13 cases) pass on stepping B and 10 of them fail on stepping A's RTL; coverage and mutants pass at both levels | CI (`make bench-b`); slice-eco-4, top-eco-4 |

## Stepping C

Stepping C resets `WINDOW` to 40 and `ACQ_LEN` to 4096 (interface
specification, Stepping C), so that the module's start-up can leave both at
reset. Its RTL is stepping B's with the patch under `eco/stepping_c/`, and
its top is stepping B's routed top changed in metal alone: the four flops
whose reset value changes (`u_regs.u_control.window_half[2]`,
`start_half[2]`, `acq_len[11]` and `acq_len[12]`) take their D input
through a spare two-input gate and a spare inverter, and no cell is added,
removed or moved (plan, Stepping C; runs/stepping-c-metal.rst). Its slice
is stepping B's. The picture doc/images/pdcr_top_c_metal.png shows the
spare gates used, the flops and the rewired nets.

| target | specification | stepping C | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS under the release bars | SIGNOFF PASS, 32 passed (`levels` over stepping B's slice, `frozen`, `goals`, `rebuilt` and `record` among them) | top-c-3 (release 1.1) |
| metal only | no cell added, removed or moved; fill kept | `cells_added` 0, `cells_removed` 0, `cells_moved` 0 (goals at most 0), 8 spare gates used; `frozen` keeps base layers, placement, clock tree, outline, ports, pins and pin order against stepping B's final top, each with 0 changes; the grid and the macro and slice places by the project's frozen grid check against stepping B's final top | top-c-3, `make checks-c` (`check-frozen-grid-pdcr_top_c`) |
| spare gates used | named, with distance | `acq_len[11]`: spare_16_0 (INV) 40.7 um, spare_16_2 (NAND2) 41.6 um; `acq_len[12]`: spare_17_0 (INV) 38.6 um, spare_17_4 (NOR2) 37.8 um; `start_half[2]`: spare_22_0 (INV) 41.5 um, spare_22_4 (NOR2) 41.6 um; `window_half[2]`: spare_20_0 (INV) 40.3 um, spare_20_4 (NOR2) 40.5 um | top-c-3 (`6_eco.rpt`) |
| nets rerouted | recorded | 19 | top-c-3 (`goals`) |
| setup, hold | SS and FF with OCV | sign-off +23.6 ps setup, +12.4 ps hold; flat +17.5 / +12.0 ps; layout stage slow setup 17.5 ps, fast hold 12.8 ps; the four changed D paths 64.0 to 210.1 ps setup at SS | top-c-3, `make checks-c` |
| clock insertion, spread | at most 595 ps, 100 ps | 430.7 ps, 91.0 ps flat over every sink, no common-path credit; `clocks` passes in sign-off | top-c-3, `make checks-c` |
| static IR drop | 2.0% at the top | 0.76% | top-c-3 |
| DRC, LVS | clean | `drc` and `lvs` pass; the router reported no violation | top-c-3 |
| equivalence with stepping C's RTL | proved | final netlist proved through the patched synthesis (RTL to patched synthesis, then that netlist to the final one register by register), scan enable held at 0 and glitch rule off for the two clocks; at d577fe5 the first proof was inconclusive, since its hints named the four changed flops by stepping C's synthesis (runs/stepping-c-metal.rst, Equivalence) | `make equiv-c` at 8560981 on the release run's netlists |
| bench | at most twelve runs; reset read-back and a start from reset fail on stepping B | 12 runs pass on stepping C; 4 of them fail on stepping B's RTL (`registers`, `core_reset` and `b_ctrl_bit8_reset` with `+stepping=C`, and `c_start_from_reset`), the other 8 pass on it; coverage 97.8% lines and 96.1% branches, mutants 30 of 30 and 20 of 20 | CI (`make bench-c`); top-c-3 |

## Stepping D

Stepping D has stepping C's function exactly (interface specification,
Stepping D) in new layouts of both levels from its own RTL, stepping C's
with the two patches under `eco/stepping_d/`, at the same targets,
outlines and top pins. The levers, their expected and measured savings and
the breakdown of stepping C's power are in the plan (Stepping D) and in
runs/power-stepping-d.rst; the layouts in runs/stepping-d-layout.rst.

![Routed pdcr_top of stepping D](doc/images/pdcr_top_d_route.png)

| target | specification | stepping D | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS at both levels | slice: SIGNOFF PASS, 28 passed; top: SIGNOFF PASS, 29 passed, `levels` over stepping D's slice | slice-d-5, top-d-10 |
| logic power, slice | at most 3.15 mW (stepping C 3.502) | 3.069 mW: clock 0.434, registers 1.158, combinational 1.427, leakage 0.050 | slice-d-5 (`goals`) |
| logic power, top | at most 6.88 mW (stepping C 7.651) | 6.202 mW: clock 0.924, registers 1.945, combinational 3.214, leakage 0.119 | top-d-10 (`goals`) |
| block power | | own logic 18.478 mW against 21.659 (-14.7%); with the SRAMs' fixed shares 44.536 against 47.719 mW | slice-d-5, top-d-10 |
| core clock | 888.8 ps at SS with 5% OCV | setup +22.4 ps slice, +28.8 ps top (sign-off); flat +17.6 ps | slice-d-5, top-d-10, `make checks-d` |
| hold, SS and FF | 8 ps uncertainty | +12.7 ps slice, +11.1 ps top (sign-off); flat +11.0 ps at FF | slice-d-5, top-d-10, `make checks-d` |
| throughput | 4 symbols per cycle, 4.5 GBd | 4.0 symbols per cycle | bench run `workload` in both sign-offs |
| clock insertion, spread | at most 595 ps, 100 ps | 440.5 ps, 92.2 ps over every `clk` sink with no common-path credit, 66.3 ps credited between registers that exchange data, with no balance stage; top's own registers 35.3 ps (sign-off) | `make checks-d`, top-d-10 |
| top pins and outline | stepping C's size, pins, layers and positions | 169.398 x 321.3 um, 451 pins each equal to stepping C's; slice 7,175.3 um2 at the frozen outline (44.1% utilization) | `make check-lef-pins-d` |
| placed cells | at most stepping C's 119,703 | 113,254 (4 x 17,170 + 44,574) | `make checks-d` (`check-cells`) |
| SLVT share | at most 32% | slice 21.5%, top 17.8%, block 20.0% | `make checks-d` |
| static IR drop | 1.0% in a slice, 2.0% at the top | 0.37%, 0.76% | slice-d-5, top-d-10 |
| scan | full scan, 16 chains | 16 chains, shift simulation through every chain passes; longest 1,593 flops (top), slices 759 | `make checks-d` |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | slice 98.6% lines, 96.4% branches, 28/30 and 18/20; top 97.8%, 96.2%, 29/30 and 16/20 | slice-d-5, top-d-10 |
| bench | stepping C's list, every case | 12 of 12 runs pass (`tb/stepping_d_runs.txt`, the same runs as stepping C's) | CI (`make bench-d`) |
| equivalence | final netlists equal to stepping D's RTL | slice: synthesized and final netlists EQUIVALENT; top: final netlist EQUIVALENT to the RTL in one proof (23 s) and through its synthesized netlist, with the open value of the tap engine's read past its sixth slot let take any value, beside the proofs that no state after the reset reads there and that no other open value of the reference reaches a register, box or output; a damaged final top fails with a trace, and damaged inputs fail both other proofs | `make equiv-d equiv-final-d-top-one equiv-final-d-top-one-negative` and the `formal-d-*` targets at 64d997e on slice-d-5, top-d-10; runs/stepping-d-layout.rst, Proofs |

Logic power by class, stepping C against stepping D (mW, from the sign-off
runs slice-eco-4 and top-c-3 for C, slice-d-5 and top-d-10 for D, split by
`flow/power_breakdown.py`; the block is four slices and the top's own
logic, without the SRAMs and the slices' register files):

| class | slice C | slice D | top C | top D | block C | block D |
|---|---|---|---|---|---|---|
| clock tree and clock gates | 0.634 | 0.434 | 1.361 | 0.924 | 3.897 | 2.660 |
| registers | 1.389 | 1.158 | 2.809 | 1.945 | 8.365 | 6.577 |
| combinational | 1.440 | 1.427 | 3.341 | 3.214 | 9.101 | 8.922 |
| leakage | 0.040 | 0.050 | 0.139 | 0.119 | 0.299 | 0.319 |
| logic | 3.502 | 3.069 (-12.4%) | 7.651 | 6.202 (-18.9%) | 21.659 | 18.478 (-14.7%) |

## Each change alone

Each change of stepping B is also built alone from stepping A's RTL and
signed off by its own configuration per level (runs/eco-changes.rst). The
three whole runs below were made at cf1a098, the release 1.2 commit, one at
a time, by `make signoff-changes` in a fresh build folder after `make
signoff` of steppings A to C there (runs/release-1.2.rst); the figures equal
those of the runs at release 1.1 (eco1-top-4, eco2-slice-3, eco2-top-3).

| configuration | change, level | verdict | run |
|---|---|---|---|
| `pdcr_top_eco1` | ECO 1 (cross step), top over stepping A's slice | SIGNOFF PASS under the release bars, 31 passed; setup +23.4 ps, hold +12.4 ps | eco1-top-5 |
| `pdcr_slice_eco2` | ECO 2 (`PRE_DEROT`), slice | SIGNOFF PASS under the release bars, 30 passed; setup +29.8 ps, hold +11.8 ps | eco2-slice-4 |
| `pdcr_top_eco2` | ECO 2, top over stepping B's slice, which is the ECO 2 slice | SIGNOFF PASS under the release bars, 31 passed; setup +23.3 ps, hold +12.4 ps | eco2-top-4 |

The final netlist of each change's top is proved equal to its RTL by
stepping B's two proofs (EQUIVALENT for both changes, `make eco1-equiv
eco2-equiv` at cf1a098 in the same folder), and the ECO 2 slice's final netlist by one proof.
The frozen grid check passes for each changed level
(`make check-frozen-grid-changes`).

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

It validates the sign-off configurations, runs `signoff run --only design`
on every configuration other than stepping A's (each with its own output
folder), runs the reference model's checks, runs the unit benches, stepping
B's bench runs (which must pass on stepping B's patched RTL and fail on
stepping A's) and stepping C's (four of which must fail on stepping B's),
runs stepping D's bench list on its RTL and lints that RTL against stepping
C's, runs stepping E's bench list on its RTL, lints it against stepping D's
and plays the port tests of the faults it mends on stepping E's RTL (all
must pass) and on stepping D's (all must fail), plays each change's own
bench list on its patched RTL, runs `signoff run --only
lock,design,bench,mutants,coverage` at both levels of stepping A and on
stepping E's top, takes the partition through synthesis, floorplan, scan and
placement, proves the synthesized and placed partition equal to the RTL,
runs the early sign-off of both levels, and runs the project's own
floorplan, four-state reset, scan shift and negative checks, the last
including the top pin check of stepping D on damaged copies of stepping C's
abstract, and stepping D's formal proofs of the tap engine (its slot
indexes, also on stepping E's RTL, and its interface claim against stepping
C's), each beside a
damaged copy that must fail, and the damaged copy of the full claim (the
full claim itself, about 17 min, is not in CI). It ends with
a line `N passed, N failed`. CI does not build or sign off the routed
layouts; `make signoff` does.

Other targets:

| target | does |
|---|---|
| `make synth-slice synth-top` | synthesis of each level |
| `make place-slice place-top` | floorplan, scan and placement |
| `make gds-slice final-views-slice` | clock tree, routing, finishing, GDS and timing views of the partition |
| `make gds-top` | the same for the top, over the routed partition |
| `make checks` | the project's own checks beside sign-off (flat timing, clock tree, cells, scan, reset) |
| `make stepping-b-rtl synth-slice-b synth-top-b` | stepping B's RTL, a copy of the frozen RTL with the patches under `eco/`, and its synthesis |
| `make eco-slice eco-top` | stepping B's layouts, stepping A's routed levels patched by flow/eco_layout.tcl (known to run at cf1a098) |
| `make checks-b` | the project's own layout checks on stepping B (scan, flat timing, clock tree) |
| `make handoff` | GDS, LEF, Liberty at three corners, netlist, SPEF and one SDC a mode of both levels of every stepping, under `build/handoff/`; the LEF, Liberty and SDC views of each release are committed under `views/` (views/README.rst) |
| `make eco1-top eco2-slice eco2-top` | (known to run at cf1a098) each change alone, patched into stepping A's routed levels in `build/eco1` and `build/eco2`; `make eco1-bench eco2-bench` plays each change's bench list, `make signoff-change-NAME` runs sign-off checks on its configuration and `make signoff-full-NAME` the whole sign-off |
| `make metal-eco-c checks-c equiv-c` | (known to run at cf1a098) stepping C: the metal-only change of stepping B's routed top in `build/stepping_c`, its own checks (scan, flat timing, clock tree, frozen grid) and its equivalence proofs; `make bench-c lint-c` plays its bench list and lints its RTL |
| `make stepping-d-rtl bench-d lint-d` | stepping D's RTL, stepping C's with the patches under `eco/stepping_d/`, in `build/stepping_d/rtl`; its bench list `tb/stepping_d_runs.txt`, which must pass, and its lint, which may add no warning to stepping C's |
| `make gds-slice-d final-views-slice-d gds-top-d final-views-top-d` | stepping D's new layouts of both levels by stepping A's stage rules and scripts, with `build/stepping_d` as the build folder and the settings under `flow/stepping_d/` read after each level's own (frozen outline, clock plan); its top is finished from its routed database, with no clock balancing |
| `make equiv-d checks-d check-lef-pins-d` | stepping D's proofs of the synthesized and final netlists of both levels, its own checks, and the check that its top's abstract keeps stepping C's size and pins (`check-lef-pins-negative` runs that check on damaged copies) |
| `make equiv-d-vs-c-units formal-d-vs-c-tap formal-d-vs-c-tap-full` | stepping D's RTL against stepping C's: the changed units by the equivalence tool, the tap engine by the project's own induction proofs (the interface claim, in CI; the full claim with twin multipliers shared, about 17 min); `formal-d-vs-c-tap-negative` and `formal-d-vs-c-tap-full-negative` run them on damaged copies, which must fail |
| `make check-frozen-grid-b check-frozen-grid-changes check-frozen-grid-pdcr_top_c check-frozen-grid-negative` | (known to run at cf1a098) the frozen grid check of each changed level against its start layout, and its negative test on damaged copies |
| `make signoff-changes` | (known to run at cf1a098) after `make signoff` of steppings A to C in the same build folder, each change alone built and signed off whole, one run after another |
| `make doc/images/pdcr_top_c_metal.png` | the picture of stepping C's metal change |
| `make design-configs` | `signoff run --only design` on every configuration but stepping A's |
| `make handoff-release RELEASE=N` | a release's manifest under `views/release-N/` from the release run's hand-off folder, with its new views copied in |
| `make stepping-e-rtl bench-e lint-e tests-e` | stepping E's RTL, stepping D's with the patches under `eco/stepping_e/`, in `build/stepping_e/rtl`; its bench list `tb/stepping_e_runs.txt`; its lint against stepping D's; the port tests of the five faults (`tb/pdcr_dpc_tb.sv`, `tb/pdcr_control_tb.sv`, `tb/pdcr_reset_tb.sv` with their run lists), which must pass on stepping E's RTL and fail on stepping D's; `make tests-e-released` plays them on steppings A to D |
| `make tests-e-twice` | the acknowledge bounds when `rst_n` is asserted again before the register port has left the previous reset (`tb/pdcr_reset_twice_tb.sv`, runs in `tb/pdcr_reset_twice_runs.txt`): every run must pass on stepping E's RTL, and the first must fail with both bounds one cycle tighter |
| `make gds-slice-e final-views-slice-e gds-top-e final-views-top-e` | stepping E's layouts in `build/stepping_e`: the slice from stepping D's design description (stepping D's slice), the top anew over it by stepping D's settings, finished from its routed database after the slice clock pins are trimmed (flow/trim_block_clocks.tcl) |
| `make equiv-e equiv-final-e-top-one checks-e check-lef-pins-e` | stepping E's proofs of both levels' netlists, the top's final netlist in one proof (`equiv-final-e-top-one-negative` on a damaged copy), its own checks and the top pin check against stepping C's abstract |
| `make signoff` | rebuild stepping E from a clean checkout to GDS, write each level's hand-off views, run the sign-off command on `pdcr_slice_e` and `pdcr_top_e` and the project's own checks, and write the hand-off folder; `SIGNOFF_RECORD=--record` renews `runs/signoff.csv`, `SIGNOFF_RELEASE=--release` judges by the release bars. At commit cf1a098 it rebuilt steppings A to D |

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
reference model's stepping option and eight generated cases, eleven bench
runs (thirteen cases) that pass on stepping B's RTL and catch stepping A's
(in CI), the RTL as patches under `eco/` applied by `make stepping-b-rtl`,
synthesis of both levels proved equal to the patched RTL, the plan (plan,
Stepping B) and its review (design review, Review of stepping B), the
layout patch of both levels, the sign-off of both levels and the project's
scan, flat timing, clock and frozen grid checks on stepping B in the
release run, and each change alone with its own configuration per level,
its top's final netlist proved and its whole sign-off (runs/eco-changes.rst).

Done for stepping C: the specification (interface, Stepping C), the
reference model's stepping C option and the case `c_start_from_reset`, a
bench list of twelve runs (in CI), the RTL patch, the plan (plan, Stepping
C) and its review (design review, Review of stepping C), the metal-only
change of stepping B's routed top on spare gates, its sign-off under the
release bars, its own checks with the frozen grid check, both proofs of
its final netlist, and its top's hand-off views committed under
`views/release-1.1` (runs/stepping-c-metal.rst).

Done for stepping D: the power breakdown of stepping C by class and unit
(runs/power-stepping-d.rst), the plan (plan, Stepping D) and its review
(design review, Review of stepping D), the RTL as two patches under
`eco/stepping_d/` with every output as in stepping C in every cycle, the
specification's section (interface, Stepping D), a bench list of stepping
C's twelve runs (in CI), new layouts of both levels at the frozen outlines
and pins with a top clock tree that needs no balancing, the whole sign-off
of both levels with the power goals met, its own checks (10 of 10), the
top pin check against stepping C's abstract, its hand-off views under
`views/release-1.2` with `[[rebuilt]]` entries, and the proofs of both
levels' final netlists against stepping D's RTL, the top's in one proof
(runs/stepping-d-layout.rst, Proofs).

Done for stepping E: the mends of the five faults as three patches under
`eco/stepping_e/`, the specification's rules and its section Stepping E,
the plan (plan, Stepping E) and its review (design review, Review of
stepping E), the reference model's stepping E with eleven cases and a bench
list of twelve runs, port tests of every fault that fail on steppings A to
D (in CI), new layouts of both levels with the slice clock trim, sign-off
of both levels, the own checks, the top pin check and the proofs of both
levels' netlists (runs/stepping-e-layout.rst).

Releases 1.1 and 1.2 are made (runs/release-1.1.rst,
runs/release-1.2.rst). The design review lists the
findings of the clean runs after release 1.0 with the run that covers each
(design review, Findings of a clean run after release 1.0).

Open:

- Stepping E is not released: its hand-off views are not committed, and no
  run has judged it by the release bars (`SIGNOFF_RELEASE=--release`).
- At the 11 dB signal-to-noise ratio the differential-phase term settles
  slowly: in the reference model a difference of 28 to 44 degrees is still
  27 to 40 degrees after 12,000 symbols and nears a quarter turn only after
  30,000 to 60,000 (design review, E1). No committed test runs the block at
  that noise; the port tests and the case `e_differential_phase` run at
  low noise.
- The term's gain is 16 times stepping D's, chosen from the bit-exact model
  at step code 8; it is four times what restores stepping D's mean pull,
  the bit-exact loop settles about half as fast as the floating-point one
  for a cause that was not traced, and it is untried below code 8 or with a
  frequency offset in long tracking runs. At `STEP.TRK` codes 14 and 15 the
  term moves no tap (design review, E2).
- The acknowledge bounds with `clk` slower than the functional clock
  (design review, E3) are tested by four runs at 10 to 50 ns; the later last
  edge of `reg_ack` into a reset with a slow `clk` rests on the review's
  simulations.
- The control port tests meet their critical cycle in 1 to 3 of 24 rounds a
  run, aimed by a 20-cycle execution delay of the register port; a port
  with another delay would need them aimed anew.
- Stepping E's slice is stepping D's, so the items below on stepping D's
  slice (its timing view's least period, the redundant core gate terms) hold
  for it, and its top's scan chains are as unbalanced as stepping D's
  (1,593 flops).
- Of the top's surviving mutants, two lie in stepping E's reset
  synchronizers. `u_port_reset.stage2` stuck at 1 releases the port two
  edges early, which the port test `port_release` catches only with a slow
  `clk` (25 and 45 ns). `u_regs.u_port.u_core_reset.stage2` stuck at 1 is
  caught by no test: with it a request open when `rst_n` falls is executed
  after the reset where stepping E refuses it, and the Resets section leaves
  both outcomes free.
- When `rst_n` is asserted again before the register port has left the
  previous reset, `reg_ack` can rise 16 `reg_clk` cycles after `rst_n`
  rises, 4 more than after a single reset (interface specification, Resets;
  plan, Stepping E). The bench `pdcr_reset_twice_tb` runs that case only at
  the functional clock; with a slower `clk` no bound is given and none was
  run.
- The slice clock trim only brings the four slice pins together; it does
  not weigh the top's own registers, and on top-e-8 it chose all four cells
  at SLVT for 0.1 ps less range than the routed cells.
- Stepping B's, stepping C's and each change's top are proved equal to
  their RTL only through a chain of two proofs, with no single proof of
  the final netlist, and with the glitch rule off for their two clocks.
- On a damaged copy of stepping C's patched netlist (a NAND2 for a NOR2,
  or a bypassed inverter) the first proof fails with no proof after about
  560 s and names the changed gate, but gives no counterexample, since it
  names no reset (runs/stepping-c-metal.rst, Equivalence).
- The frozen power grid is judged by the project's own check, not by the
  sign-off command: `frozen` has no key for the grid, and its `layers` key
  is left out since the changes' new wires share every metal layer.
- The top's own registers spread over 43.2 ps at sign-off against the
  plan's 25 ps. The block-wide spread that the limit binds is 90.8 ps; the
  seed engine's last early branch needs less delay than one buffer adds
  (plan, Clocking; runs/top-clock-balance.rst).
- The clock balancing delays the seed SRAMs' clocks, and hold repair then
  added 377 buffers at their inputs, which takes the block to 119,703
  cells, +3.2% from about 116,000.
- The flops of stepping C keep stepping B's names, whose suffix from
  synthesis states the old reset value (design review, C6).
- Stepping D's balance of the sixteen scan chains was built and dropped
  (top-scan-1): segments of the top's flops in front of the slice chains
  took the longest chain from 1,593 to 926 flops but pulled the top's tree
  about 90 ps later. The top's chains still set the shift length (plan,
  Stepping D).
- Stepping D's top's own registers spread over 35.3 ps at sign-off
  against the plan's 25 ps (stepping C 43.2 ps); the block-wide spread is
  92.2 ps with no balance stage and no delay or hold cells at the seed
  SRAMs.
- Stepping D's slice keeps stepping A's wire estimates: on estimates that
  follow extraction its timing view stated a least period of 898.9 ps
  where the layout tool itself read 866.1 ps, and the cause inside the
  view writer was not found (runs/stepping-d-layout.rst).
- Two terms of the slice's core gate enable are redundant, so mutants on
  them cannot be caught (design review, D4).
- Stepping D's RTL is not proved equal to stepping C's as a whole: each
  changed slice unit and the top's phase unwrap are, and the top's tap
  engine is proved equal at its outputs in every cycle after reset by the
  project's own induction proof, with its 70 pairs of twin multipliers
  each made one shared free value where their operands are equal (scan
  enable at 0; runs/stepping-d-layout.rst, Proofs). The whole slice and
  top give no answer, and at the slices' sample pins, which lie inside
  the block and which the specification's port rule does not bind
  (interface, Stepping D), the top differs while no sample is valid. The
  agreement at the block's ports rests on those unit proofs, the
  testbench and the review's side-by-side simulations.
- Stepping D's top is proved equal to its RTL with one open value of the
  RTL, the tap engine's read past its sixth sample slot, let take any
  value; the project's own proofs show that no state after the reset reads
  there and that no other open value reaches a register. The RTL keeps
  the read as written, since a read defined for every index would change
  the signed-off design.
