Design review
=============

The plan was reviewed before design work by reviews that read only the
requirements and the plan and worked concrete cases through it. A second
set of cases came from a later reading of the plan. Each finding below was
checked against the plan, and the plan or the specification was changed
except where a reason is given. The last column names the test or run that
covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - 1
     - At 10 phases and W = 60 a slice sum reaches 2 x 60 x 31 = 3,720,
       beyond an 11-bit field, so a running sum would wrap and a wrong
       phase would read as the smallest. (The design now has 12 phases and
       4-bit distances, where the sum reaches 1,800 in 11 bits.)
     - high
     - Slice sums are D + 7 bits and four-slice sums D + 9 bits.
     - bench run ``window60_high_noise`` (every sum at full scale, compared with the model); slice unit bench ``tests/unit/slice_test.py`` at W = 60
   * - 2
     - Running sums and the phase queue start from unwritten or stale
       history after reset or a restart.
     - high
     - ``cr_start`` latches W, clears sums and queue, forces the subtracted
       term to zero for W symbols and holds ``wsum_valid`` low; output
       starts with the first symbol that has a decided phase.
     - bench run ``restart_window_change``; four-state reset check ``make check-reset``; gate-level runs from random start states in sign-off
   * - 3
     - The register-port handshake breaks when one domain resets alone:
       a held write replays, or a transfer runs that nobody issued.
     - high
     - Each reset is synchronized into the other domain, either reset
       clears both halves of the handshake, ``reg_ack`` is withheld while
       the core is in reset, and the outcome of each case is specified.
     - bench runs ``core_reset`` and ``port_reset``; register-port unit bench ``tests/unit/run_regs_unit.sh``
   * - 4
     - Power iteration on the Stokes covariance C converges to the axis of
       largest variance, and a zero block gives 0/0.
     - high
     - Iterate on tr(C) I - C; a trace or eigenvalue gap below its
       threshold loads identity taps and sets a status bit.
     - bench runs ``seed_jones_30`` (seed taps against the model) and ``seed_zero_capture``; ``tests/unit/stokes_seed_model_check.py``
   * - 5
     - The step shift sat outside the one-cycle accumulate and one shift
       code served all taps, so the first change after freeze could not be
       made there.
     - medium
     - The shift sits inside the accumulate, with separate diagonal and
       cross codes and a shifter built for one code above the largest.
     - bench run ``largest_step_code``; the first change's cell count against 2% of the top is measured when the change is made
   * - 6
     - The tracking rule was cited from the gain-adaptation section.
     - medium
     - The citation is section IV only; the radius-directed error is
       specified in the interface specification.
     - bench run ``workload`` through the change from acquisition to tracking, compared with the model symbol by symbol
   * - 7
     - Negating -64 in 7 bits gives -64.
     - medium
     - Symmetric saturation to -63 to 63 after the FIR and the derotator;
       negations and conjugates at 8 bits.
     - bench run ``minimum_every_quadrant``
   * - 8
     - Clock insertion and skew budgets left no room for OCV and the port
       driver.
     - high
     - 280 ps top and 240 ps slice nominal insertion, 20 ps and 25 ps
       nominal skew, at most 500 ps of unshared clock path.
     - flat insertion and skew check ``make check-clock-tree`` after the clock trees of both levels
   * - 9
     - A 14 um east strip gets no tap cells.
     - medium
     - The east strip is 16 um inside the core.
     - top floorplan check ``make check-floorplan-pdcr_top`` (strip width) and the tap rule of the early sign-off
   * - 10
     - Choosing the phase count to reach a cell count would be logic added
       to reach a size.
     - not taken
     - The phase count is a design choice within the accepted 8 to 12,
       fixed at the first synthesis before the floorplan is drawn.
     - runs/synthesis-count.rst

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - S1
     - Decided phases still in flight at a restart enter the cleared phase
       queue and every later symbol takes a phase eight slice symbols too
       early.
     - high
     - Each slice ignores ``phase_valid`` from ``cr_start`` until its fill
       count of W symbols ends, which is longer than the return loop, and
       the combiner discards sums in flight.
     - bench run ``restart_window_change`` (restart with samples flowing, each output against the model); slice unit bench restarts
   * - S2
     - A short core reset makes the toggle handshake repeat the last
       register write.
     - high
     - Each reset is stretched until both halves of the handshake have
       cleared, and the core half stays in reset until the register half
       confirms.
     - bench runs ``core_reset`` and ``port_reset`` (one-cycle and sub-cycle pulses after an odd number of transfers); ``tests/unit/run_regs_unit.sh``
   * - S3
     - The truncating shift in the tap accumulate pulls every tap about
       half an accumulator step negative per update.
     - medium
     - The shift is rounded: bit k-1 of the gradient is the carry into the
       accumulate.
     - ``model/test_model.py`` (rounded shift); tap accumulate unit bench ``tests/unit/run_tap_phase_units.sh``; bench run ``largest_step_code``
   * - S4
     - The top's IR-drop check would carry no current for the four slices.
     - medium
     - The sign-off loads each hardened slice with the power of its own
       workload run, its two SRAMs included, so the top's M7 straps carry
       the whole block; the straps are sized for that load.
     - the top's static IR-drop check in its full sign-off run, with each slice's power from its own run
   * - S5
     - A register transfer interrupted by a reset cannot complete with no
       effect as planned.
     - medium
     - A write that the core executed before ``reg_rst_n`` stands; a
       request open at ``rst_n`` is acknowledged once after the core leaves
       reset, with no effect and read data 0.
     - bench runs ``core_reset`` and ``port_reset``

Review of the changed plan
--------------------------

The plan changed after the first synthesis: twelve test phases, a smaller
slice and a larger top, a spine sized from the top's cells, and a four-phase
level handshake on the register port. A review that read only the
requirements, the plan and the specification checked these changes.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - C1
     - A tree that reaches the top's registers as early as the slices' clock
       pins leaves 240 ps of skew on every path across the slice edge.
     - high
     - The top's own registers are balanced to the slices' registers
       (520 ps nominal), learned from slice views written after the slice's
       clock tree.
     - ``make check-clock-tree``; open while the top's tree is balanced to
       placed slice views (``flat_clock_skew_ps`` in signoff/pending)
   * - C2
     - A master that is not reset by ``reg_rst_n`` and holds ``reg_req``
       across the reset has its write executed twice.
     - medium
     - The master shares ``reg_rst_n``, which the integration notes require;
       a held request is then impossible.
     - doc/integration.rst; bench run ``port_reset``
   * - C3
     - The outcome of a request open at ``rst_n`` depended on a state that
       the ports do not show.
     - medium
     - The specification gives the two possible outcomes and leaves the
       choice free.
     - bench run ``core_reset``, which accepts exactly those two
   * - C4
     - The slice is about 16,600 cells and the top about 40,000, far from
       the planned 25,000 and 16,000.
     - medium
     - The plan states the split, its cause in the top's gradient and seed
       logic, and the change limits at the new sizes.
     - runs/synthesis-count.rst
   * - C5
     - The partition budget left out the 5% derate of the data path.
     - low
     - Budget restated at nominal delay.
     - placed timing of both levels (runs/runs.csv)
   * - C6
     - The restart rule understated the symbols that a restart loses.
     - low
     - The specification gives the lost span, 3W/2 + 3 cycles.
     - bench run ``restart_window_change`` (counts the old outputs)
   * - C7
     - The start of the windows on entry to acquisition had no cycle
       ``f``.
     - low
     - It follows the specified start order, in which samples are held
       through the seed.
     - bench runs ``seed_jones_30`` and ``seed_zero_capture``
   * - C8
     - Chain 15 was listed on ``clk``, and no mode timed capture.
     - low
     - Ports table corrected; capture runs at the shift clock, and its only
       new paths are one short reset path in each domain, as the plan says.
     - scan shift check ``make check-scan-pdcr_top``
   * - C9
     - The slice's 46% utilization holds only before tap cells and buffers.
     - low
     - The plan says it is set at the floorplan, with the placed figure
       reported beside it.
     - ``make check-floorplan-pdcr_slice``

Reading of the signed-off block
-------------------------------

A reading of the first signed-off layouts (slice-route-14, top-route-10)
found one fault in the clock plan.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - L1
     - The chip aligns the block's clock pin to one insertion figure, so
       every ``clk`` register counts against the 100 ps skew limit with no
       common-path credit. In top-route-10 a phase combiner register is
       clocked at 328.1 ps early and a slice register at 430.5 ps late at SS,
       a spread of 102.4 ps; the credited pairwise figure of 90.4 ps hid it.
     - medium
     - The flat clock tree check judges the spread over every sink without
       credit. A stage after routing reads the flat timing of the block and
       delays each top branch and slice clock pin that arrives early, in two
       rounds, with hold repaired on the extracted wires.
     - ``make check-clock-tree`` (fails on top-route-10, passes on the
       balanced top); runs/top-clock-balance.rst

Review of stepping B
--------------------

The plan for stepping B (plan, Stepping B) was reviewed by a reviewer who
had no part in it and read the requirements, the plan, the specification,
the RTL and stepping A's routed results. The review found no fault in the
two functional changes themselves; its findings concern how they are
applied to the routed databases and delivered.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - B1
     - The top's database holds the slice master with 434 pins; adding a pin
       to that master or swapping the instances to a 435-pin master is
       refused, so the top's change cannot start from stepping A's top
       database as read.
     - medium
     - The top's change re-creates each slice instance on stepping B's
       abstract, read under a file name of its own, after checking that
       the outline and every old pin are the same, and reconnects its nets.
     - ``frozen`` (placement, pins) and ``levels`` in stepping B's top
       sign-off
   * - B2
     - A ``[frozen]`` table that keeps ``clock_tree``, ``pins`` or
       ``placement`` as named fails on the new flops, the new pin and the
       fill; no item covers the power grid alone.
     - medium
     - The tables keep outline, ports, pin shapes, placement and the clock
       tree, and list the new pin, the new flops and the removed cells under
       ``except`` with their reasons; the power grid is judged by ``grid``
       and ``ir``.
     - ``frozen``, ``grid`` and ``ir`` in stepping B's sign-off
   * - B3
     - The new slice input gets no port buffer, and the new top net that
       spans about 245 um to all four slices would be driven by an
       unbuffered flop output, where stepping A's ``cfg_window`` needed an
       inverter and two slew buffers.
     - medium
     - The slice's pin gets a ``BUFx4`` port buffer; a repair of slew and
       load on the new cells' nets added three buffers at the top, where a
       single inverter had missed setup by 361 ps. The bit reaches the
       slices with 290 ps of setup and 121 ps of hold.
     - ``slack`` and ``electrical`` in stepping B's sign-off;
       runs/eco-stepping-b.rst
   * - B4
     - Copying the fan-in cones of the derotator's rotate registers replaces
       159 repaired cells with unrepaired ones on a timed path.
     - medium
     - The patch compares every endpoint by simulation and rebuilds only
       what differs, reusing nets that the database already computes; the
       slice gained 96 cells and lost 102, and ``rotate_sine`` keeps
       42.4 ps of setup.
     - ``slack`` in stepping B's slice sign-off; runs/eco-stepping-b.rst
   * - B5
     - Each change must be proved and signed off on its own, since either
       may be refused; applying both patches together proves neither alone.
     - medium
     - Each change alone is built from stepping A's RTL with its own
       patch, patched into stepping A's routed levels in a folder of its
       own, and judged by its own configuration per level
       (``pdcr_top_eco1``, ``pdcr_slice_eco2``, ``pdcr_top_eco2``).
       The synthesis of each, and the ECO 2 slice's final netlist, are
       proved equal to the change's RTL. Covered by runs/eco-changes.rst:
       the ECO 2 slice (eco2-slice-1) and the ECO 2 top (eco2-top-1) have
       SIGNOFF PASS. The ECO 1 top (eco1-top-1) failed coverage and
       mutants, since its runs never started the seed engine; with the
       seeded case ``b_seeded_tracking`` both pass, and the whole runs
       at the release 1.1 commit 96f84f5 (eco1-top-4, eco2-slice-3,
       eco2-top-3) have SIGNOFF PASS under the release bars
     - eco1-top-4, eco2-slice-3, eco2-top-3
   * - B6
     - Both steppings deliver views under the names ``pdcr_slice`` and
       ``pdcr_top``, so a chip library that loads both has a name clash,
       and software cannot tell them apart but by ``CTRL`` bit 8.
     - medium
     - Each stepping's views stand in a folder of their own, and the
       integration notes say that a library holds one stepping at a time
       and how software tells them apart. The cells keep their names, since
       both steppings fill the same place in the module DSP.
     - doc/integration.rst
   * - B7
     - The plan's budgets (360 and 940 cells) differ from the Sizing
       section's, and separate goals on added and moved cells allow 4%
       together.
     - low
     - The goals are 2% of each level's routed cells on ``cells_added`` and
       on ``cells_moved``; the changes add 96 and 45 cells and move none,
       so their sum is also far inside 2%.
     - ``goals`` in stepping B's sign-off
   * - B8
     - The floorplan check judges the free pin place, which the new pin
       fills, and the pin group ``cfg_*`` already takes ``cfg_pre_derot``.
     - low
     - Stepping B's slice is not rebuilt by the floorplan scripts, so the
       check stays a check of stepping A; stepping B's pins are held by
       ``frozen``.
     - ``frozen`` in stepping B's slice sign-off
   * - B9
     - The top's routes run within 0.4 um of the free pin place at slices 2
       and 3.
     - low
     - The incremental route rerouted 273 nets at the top, the new ones
       among them, with no violation.
     - ``routing`` and ``drc`` in stepping B's top sign-off
   * - B10
     - Every ``CTRL`` write loads bit 8, so software that writes
       ``CR_RESTART`` after a cycle slip clears ``PRE_DEROT``.
     - low
     - As for ``FREEZE`` and ``KEEP_TAPS``, by design; the integration
       notes tell software to carry bit 8 in every ``CTRL`` write.
     - doc/integration.rst

Review of stepping C
--------------------

The plan for stepping C (plan, Stepping C) was read before the layout
change by a review that had no part in it, with the requirements, the
plan, the specification and stepping B's routed top as input. Each finding
below names the case that fails without the fix.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - C1
     - The plan had no RTL patch and no proof: the layout change would
       stand against no RTL, so a bit rewired to the wrong reset value
       passes every layout check.
     - high
     - The RTL patch ``eco/stepping_c/reset_values.patch`` is applied after
       stepping B's patches, the layout stage compares the database with a
       synthesis of stepping C's RTL over random states and fails on any
       endpoint that differs, and the final netlist is proved against
       stepping C's RTL by stepping B's two proofs.
     - ``equiv`` and ``rtl`` of ``pdcr_top_c`` (pass, top-c-3); ``make
       equiv-c`` (EQUIVALENT, both proofs, on the release 1.1 run's
       netlists; runs/stepping-c-metal.rst)
   * - C2
     - The plan put ``start_half`` behind the register bank's clock gate.
       It is not: it loads at each carrier-recovery start on ``clk``, so a
       rewiring that assumed the gate would give the slices 32 after reset
       while ``WINDOW`` reads 40.
     - medium
     - The plan states which flop copies the window on which clock, and
       both ``window_half`` and ``start_half`` change their reset value.
     - bench run ``c_start_from_reset`` (fails on stepping B's RTL)
   * - C3
     - The plan gave no timing for the new D paths: two spare gates and
       about 80 um of wire on a flop's input, so a path with little slack
       would miss setup with no warning before routing.
     - medium
     - The plan gives the slack of these paths before (217 to 376 ps) and
       after the change, and the stage fails on any setup or hold miss at
       either corner.
     - ``slack`` of ``pdcr_top_c``; ``6_eco_paths.rpt`` of the layout stage
   * - C4
     - The plan placed the top's spare clusters beside the control unit.
       They stand in one row at y = 160.7 um, 37 to 42 um from the flops,
       so a limit of 20 um finds no spare and the change fails.
     - medium
     - The plan now says where the clusters stand; the reach is 60 um. The
       clusters cannot move in a metal-only change.
     - layout stage report (spare and distance per flop)
   * - C5
     - The plan took the reset from the nearest net of the reset tree. A
       net of another branch gains a load, and where that branch feeds no
       flop of the control unit the tree's balance changes with it.
     - low
     - The rule takes first a reset net that already feeds the D input's
       cone with the wanted polarity, and the nearest only otherwise.
     - layout stage report (reset net per flop); ``slack`` and ``electrical``
       of ``pdcr_top_c``
   * - C6
     - The flops keep their names, whose suffix from synthesis states the
       old reset value (``_PP0P_`` for a flop that now resets to 1), so a
       tool that reads reset values from names is misled.
     - low
     - Not changed, since renaming a flop changes the netlist beyond the
       metal; the proofs pair registers by the name without the suffix,
       and the integration notes say so.
     - ``equiv`` of ``pdcr_top_c``; integration notes, Stepping C
   * - C7
     - ``[frozen]`` without ``base_layers`` and no bound on rerouted nets
       would let a change that moves or resizes a cell, or reroutes half
       the top, pass as metal-only.
     - medium
     - ``[frozen]`` keeps base layers, placement, clock tree, outline,
       ports, pins and pin order; goals bound ``cells_added`` and
       ``cells_moved`` at 0 and ``nets_rerouted`` at 20.
     - ``frozen`` and ``goals`` of ``pdcr_top_c`` (pass, top-c-3); the
       project's frozen grid check (``make check-frozen-grid-pdcr_top_c``,
       pass in ``checks-c`` of the release 1.1 run)

Findings of a clean run after release 1.0
-----------------------------------------

A fresh clone of bf71b02 with an empty build folder ran
``make signoff SIGNOFF_RELEASE=--release`` and stopped at stepping B's
slice. The findings of that run and of a reading of the release that
followed are listed here.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - Stepping B's bench list had 13 runs, one more than sign-off allows,
       so ``pdcr_slice_b`` failed ``design`` and the release run stopped;
       ECO 2's list had 13 too.
     - high
     - A run may play a second case after a reset (``+then=``); stepping
       B's list has 11 runs and ECO 2's 12, with no case dropped, and every
       run of stepping B's list still fails on stepping A's RTL.
     - ``make bench-b``; ``design`` of ``pdcr_slice_b`` (it failed once on
       a list of 13 runs: runs/eco-changes.rst)
   * - R2
     - CI ran no ``design`` check on stepping B or on a change alone, so
       the list of 13 runs was not caught.
     - high
     - CI runs ``signoff run --only design`` on every configuration, each
       with its own output folder (``make design-configs``).
     - CI
   * - R3
     - ECO 1 alone had no SIGNOFF PASS at the top (coverage and mutants),
       and ECO 2 alone failed ``design`` with the list of 13 runs.
     - medium
     - Each change's configuration is run whole at the release commit,
       one run at a time, by ``make signoff-changes`` (see R9).
     - runs/eco-changes.rst (Whole runs at 96f84f5)
   * - R4
     - The requirements freeze the power grid, but no check compared it:
       ``frozen`` keeps no key of the grid.
     - medium
     - The project's own check compares every special wire and via of the
       supply nets and the place of every macro and slice with the start
       layout, and fails on a copy with one strap moved.
     - ``make check-frozen-grid-b``, ``check-frozen-grid-changes``,
       ``check-frozen-grid-pdcr_top_c``, ``check-frozen-grid-negative``
   * - R5
     - The README and the integration notes named a tag that the repository
       does not hold, so a release could not be found by that name.
     - low
     - Releases are named by commit.
     - README; integration notes
   * - R6
     - The hand-off views lived only in the build folder, so a release's
       views could not be taken from the repository.
     - medium
     - The views are committed under ``views/`` with a manifest, and each
       sign-off compares the committed views with the ones just built
       (check ``rebuilt``).
     - ``rebuilt`` of every stepping's configurations in the release run
   * - R7
     - The first release 1.1 run stopped at ``pdcr_top_c``, whose figures
       had no row in ``runs/signoff.csv``, so ``record`` failed under the
       release bars and no hand-off was written.
     - high
     - A run of ``pdcr_top_c`` with ``--record`` (top-c-2) wrote the row
       before the release run was made again.
     - ``record`` of ``pdcr_top_c`` in the release 1.1 run (top-c-3)
   * - R8
     - Stepping C's first proof ended inconclusive with 516 points open.
       Its hints named the four changed flops as stepping C's synthesis
       does, after their new reset value, while the metal change keeps
       stepping B's flops and names, so the equivalence tool gave up the
       hints.
     - medium
     - The hints take each flop's name from the first synthesis wherever
       both keep the register; both proofs then pass.
     - ``make equiv-c`` on the release run's netlists; two damaged
       netlists fail it (runs/stepping-c-metal.rst, Equivalence)
   * - R9
     - ``pdcr_top_eco2`` names stepping B's slice views and whole slice
       run, which no rule of its sign-off made, so in a folder of its own
       every layout check errored.
     - medium
     - A top's whole sign-off makes the slice's whole run first where its
       report is missing, ECO 2's top makes stepping B's slice views and
       GDS, and ``make signoff-changes`` runs the three changes one after
       another after ``make signoff``.
     - ``make signoff-changes`` at 96f84f5 (runs/eco-changes.rst)

Review of stepping D
--------------------

The plan for stepping D (plan, Stepping D) was read before the final
layouts by a review that had no part in it, with the requirements, the
change request, the plan, the two RTL patches and the specification as
input. It ran stepping C's and stepping D's RTL side by side on random
traffic (70 slice runs of 20,000 cycles and 8 top runs of about 100,000
cycles, with valid gaps, back-to-back starts, configuration writes and
resets in mid-traffic) and found every output equal in every cycle; its
comparison failed as it should with ``phase_valid_q`` taken out of the
slice's core gate enable and with ``sym_valid`` out of the top's symbol
gate. Each finding below names the case that fails without the fix.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - D1
     - The floorplan scripts size both outlines from the netlist, so the
       smaller slice of stepping D gives a smaller slice, a shorter top
       and moved top pins, and the area goals, which are upper bounds,
       still pass.
     - high
     - Stepping D's settings give the frozen slice core (93.744 um by
       255 rows) and the top's spine (50.976 um); the floorplan check
       holds the slice to the frozen outline, and a check compares the
       top's abstract with stepping C's released one pin by pin.
     - ``make check-lef-pins-d`` (451 pins, 169.398 by 321.3 um) and its
       negative test in CI; ``check-floorplan-pdcr_slice`` in
       ``checks-d``
   * - D2
     - The plan's reason for the delay cell at each slice's clock pin
       gets the direction wrong: the top's registers are balanced to a
       slice's early insertion, so the slices should arrive late, and the
       balance stage that stepping C needed is dropped.
     - high
     - Not changed. On stepping A's routed top the slices' registers
       arrived 20 to 30 ps before the top's (slice late means 383 to
       394 ps against 405 to 419 ps), and the delay cells took the
       uncredited spread from 99.8 to 96.7 ps. Stepping D's routed block
       without a balance stage spreads over 85 to 93 ps. The plan now
       gives the measured offset, not the builder's rule.
     - ``check-clock-tree`` in ``checks-d``; ``clocks`` of
       ``pdcr_top_d``
   * - D3
     - The savings table claims more than its own pools hold: 1.16 mW at
       the top from objects that draw at most about 1.10 mW, and 0.35 mW
       from the slice's core gate, which is open in at least 21.7% of the
       cycles and so saves at most about 0.29 mW.
     - medium
     - The table gives the measured figures of the sign-off runs beside
       the estimates (runs/power-stepping-d.rst). Both goals were met
       with the corrected figures as well.
     - ``goals`` of ``pdcr_slice_d`` and ``pdcr_top_d``
   * - D4
     - Two terms of the slice's core gate enable are redundant:
       ``y_busy`` equals ``x_busy``, and ``output_pending`` implies the
       window sums' update valid, so a mutant on either term cannot be
       caught by the locked testbench.
     - low
     - Not changed: the design is not changed to remove a mutant, and
       the terms cost two gate inputs. The mutant draws of the sign-off
       passed (slice 28 of 30 and 18 of 20).
     - ``mutants`` of ``pdcr_slice_d``
   * - D5
     - On netlists ``scan_out`` carries the last flop of each chain in the
       functional mode, and stepping D's chains are stitched anew, so the
       claim that every output equals stepping C's cannot hold there.
     - low
     - The claim is made of the RTL, where ``scan_out`` is tied low, and
       of the functional ports; the plan says so. The scan outputs are
       outside the equivalence proofs, as in every stepping.
     - ``gatesim`` and ``equiv`` of both configurations
   * - D6
     - The insertion budget leaves out the slice's core gate and the delay
       cell at the slice pin, which take the plan's own figures to about
       609 ps against the 595 ps limit.
     - low
     - The plan gives the budget with both cells (619 ps on its own upper
       bounds) beside the measured flat insertion, 385 to 440 ps across
       stepping D's runs.
     - ``check-clock-tree`` in ``checks-d``

Review of stepping E
--------------------

The plan for stepping E (plan, Stepping E) was read after the first layout
of its top by a review that had no part in it, with the requirements, the
findings that stepping E mends, the plan, the three RTL patches, the
specification and the reference model as input. It worked the new
differential-phase estimate through the reference model at noise levels up
to the 11 dB signal-to-noise ratio, seeded channels left exchanged, every
step code from 7 to 15 in acquisition and tracking and the widened
gradient sum, read the control against every ordering of the Registers
section, and ran the register port's reset cases at ``clk`` periods from
0.889 to 50 ns. It found no false lock at any noise (the mean estimate
pulls toward a quarter turn from 4 to 44 degrees), no loop instability at
any code, no overflow, and the control orderings and the port's resets at
the functional clock as specified. Each finding below names its case.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - E1
     - At 11 dB the loop settles about 2.5 to 5 times slower than the
       plan's figures at a noise of 2: from 28, 38 and 44 degrees the
       difference is still 26.7, 28.4 and 40.2 degrees after 12,000
       symbols, and nears 0 only after 30,000 to 60,000.
     - medium
     - Not changed: the estimate is unbiased at that noise, and faster
       settling needs averaging before the reduction or more gain, each a
       change of the architecture with its own review. The plan gives the
       settling at 11 dB and the ``ACQ_LEN`` that it needs.
     - ``check_no_false_lock_with_noise`` in ``make model-check``
   * - E2
     - At ``STEP.TRK`` codes 14 and 15 the term can never move a tap
       (it is at most 389,136 against the 524,288 and 1,048,576 that the
       rounded shift needs), so a difference left at the end of
       acquisition stays (18.1 degrees after 48,000 cycles at code 15).
     - low
     - Not changed, since stepping D's term was 16 times smaller. The
       specification (Accumulate) and the plan state the codes at which the
       term acts.
     - the specification's Accumulate section
   * - E3
     - With ``clk`` at 30 or 50 ns, a request in the first cycle after a
       0.1 ns ``reg_rst_n`` pulse is acknowledged 31 and 44 ``reg_clk``
       edges after ``reg_req``, beyond the Transfer bound of 12 ``reg_clk``
       plus 6 ``clk`` cycles, and with ``clk`` at 20 ns an acknowledge can
       rise at the sixth edge into a reset, where the Resets section gave
       the fifth with no clock condition. Stepping D behaves the same.
     - low
     - The bound of 12 ``reg_clk`` plus 9 ``clk`` cycles now covers a
       request after either reset (31 and 44 edges against 39 and 57),
       and the Resets rule of the fifth edge is stated for the functional
       clock.
     - ``pdcr_reset_tb``: ``port_release`` at 25 and 45 ns and
       ``core_raised`` at 10 and 50 ns; the sixth-edge case is not among the
       runs
   * - E4
     - With ``FREEZE`` set and ``ACQ_LEN`` = 0, or ``ACQ_LEN`` written at
       or below the count while frozen, acquisition ends, against the new
       sentence that it does not end while the taps are frozen.
     - low
     - The sentence now gives both exceptions.
     - the specification's Which symbols update section
   * - E5
     - The plan's bound on the error product, 36.7 million, is below the
       true 36,763,776.
     - low
     - Corrected, with the sum's bound of 37,587,104 against 2^26.
     - the plan's Stepping E section
