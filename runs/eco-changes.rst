Each change of stepping B alone
===============================

Stepping B is built and signed off as both changes together
(runs/eco-stepping-b.rst). Because either change may be refused on its own
(design review, B5), each one is also built alone from stepping A's RTL
with its own patch under ``eco/``, patched into stepping A's routed levels
by the same layout stage, proved against its own RTL and judged by its own
sign-off configuration. ECO 1 (cross taps at half step) changes only the
top's tap engine. ECO 2 (``CTRL.PRE_DEROT``) changes the top's control
register and the slice.

.. list-table::
   :header-rows: 1

   * - change, level
     - configuration
     - start (``[frozen]``)
     - partition under the top
   * - ECO 1, top
     - ``signoff/pdcr_top_eco1.toml``
     - stepping A's routed top
     - stepping A's routed slice
   * - ECO 2, slice
     - ``signoff/pdcr_slice_eco2.toml``
     - stepping A's routed slice
     -
   * - ECO 2, top
     - ``signoff/pdcr_top_eco2.toml``
     - stepping A's routed top
     - the ECO 2 slice

Build
-----

``flow/eco_changes.mk`` runs stepping B's own rules (flow/eco.mk,
flow/eco_layout.mk) in a recursive make with ``B_BUILD``, ``ECO_PATCHES``
and ``B_RUNS`` set, one build folder a change:

.. list-table::
   :header-rows: 1

   * - target
     - does
   * - ``make eco1-top``
     - ECO 1's RTL copy and synthesis in ``build/eco1``, and the top's
       patch over stepping A's slice
   * - ``make eco2-slice eco2-top``
     - ECO 2's RTL copy and synthesis in ``build/eco2``, the slice's
       patch with its views, and the top's patch over it
   * - ``make eco1-equiv eco2-equiv``
     - the equivalence targets of each change (below)
   * - ``make eco1-bench eco2-bench``
     - the change's bench list on its RTL copy, every run of which must pass
   * - ``make signoff-change-NAME``
     - the sign-off checks below on ``signoff/NAME.toml``, never a whole run

ECO 1 leaves the slice alone, so stepping A's slice views and GDS stand
under the ECO 1 top. ``make eco1-partition`` copies them into
``build/eco1/partition`` whenever stepping A's files differ, and the
recursive make takes that folder as the partition's views and is told
that the copies stand as they are. No rule that the change targets run
has a file of stepping A's folders as its target, which a dry run shows.
``make eco1-top`` takes 2 min 52 s, ``make eco2-top`` (the slice, its
views and the top) 4 min 15 s.

The ECO 2 slice is stepping B's slice. Its synthesized netlist, final DEF,
netlist, parasitics, patched synthesized netlist, abstract and three
Liberty views are the same files byte for byte as stepping B's, and its
GDS differs only in the dates in its headers (``strmcmp`` finds no
difference in the layout).

Patches
-------

.. list-table::
   :header-rows: 1

   * - change, level
     - endpoints changed
     - endpoints added
   * - ECO 1, top
     - 5: ``u_taps.shift_cross[4:0]``
     - none
   * - ECO 2, slice
     - 17: ``u_derotator.rotate_cosine[7:0]``, ``rotate_sine[6:0]``,
       ``rotate_quadrant[1:0]``
     - ``pre_derot_q`` and its clock
   * - ECO 2, top
     - 1: ``u_regs.u_link.core_rdata[8]``
     - ``u_regs.u_control.pre_derot`` and its clock, and
       ``cfg_pre_derot`` of the four slices

Each database agrees with its netlist after the patch at every endpoint
(``after the patch: 0 endpoints differ, 0 missing, 0 extra``), and every
detailed route ended with no violation.

In stepping A, bit 4 of the cross step code was always 0, so synthesis
tied the D input of ``u_taps.shift_cross[4]`` to a tie cell. ECO 1 makes
that bit live (code 16 for ``STEP.TRK`` = 15), and the tie cell is the
one cell that the ECO 1 top loses. The two patches of the top together
need three cells more than stepping B's patch (48 against 45 added),
since each adds the gates that it needs beside its own endpoints.

.. list-table::
   :header-rows: 1

   * - figure
     - ECO 1, top
     - ECO 2, slice
     - ECO 2, top
   * - cells, stepping A
     - 47,375
     - 18,082
     - 47,375
   * - cells after the change
     - 47,387
     - 18,076
     - 47,398
   * - ``cells_added`` (repair buffers)
     - 13 (0)
     - 96 (0)
     - 35 (3)
   * - ``cells_removed``
     - 1
     - 102
     - 12
   * - ``cells_moved``
     - 0
     - 0
     - 0
   * - spares used
     - 0
     - 7
     - 0
   * - ``nets_rerouted``
     - 29
     - 377
     - 237
   * - goal on added and on moved cells (2%)
     - 940
     - 360
     - 940

Timing
------

Setup at SS and hold at FF in the functional mode, in ps, from the layout
stage's own report and from the sign-off ``slack`` check:

.. list-table::
   :header-rows: 1

   * - level, figure
     - stepping A
     - ECO 1
     - ECO 2
     - stepping B
   * - top, setup, layout stage / sign-off
     - 17.8 / 23.3
     - 17.8 / 23.4
     - 17.7 / 23.3
     - 17.7 / 23.4
   * - top, hold, layout stage / sign-off
     - 12.8 / 12.4
     - 12.8 / 12.4
     - 12.8 / 12.4
     - 12.8 / 12.4
   * - slice, setup, layout stage / sign-off
     - 16.3 / 29.8
     - (stepping A's)
     - 23.6 / 29.8
     - 23.6 / 29.8
   * - slice, hold, layout stage / sign-off
     - 12.0 / 11.8
     - (stepping A's)
     - 12.0 / 11.8
     - 12.0 / 11.8

The worst slack of the changed endpoints at the top, from the sign-off
run's database and parasitics timed again with the same constraints (ps,
setup at SS / hold at FF):

.. list-table::
   :header-rows: 1

   * - endpoints
     - ECO 1
     - ECO 2
     - stepping B
   * - ``u_taps.shift_cross[4:0]``
     - 446.9 / 51.4
     - 550.7 / 47.3 (stepping A's logic)
     - 448.1 / 50.3
   * - ``u_regs.u_link.core_rdata[8]``
     - 328.2 / 57.3 (stepping A's logic)
     - 220.5 / 69.0
     - 216.0 / 68.7
   * - ``u_regs.u_control.pre_derot``
     -
     - 387.2 / 54.3
     - 367.3 / 47.1
   * - ``cfg_pre_derot`` of the four slices
     -
     - 291.9 / 121.0
     - 285.6 / 123.0
   * - ``cfg_window`` of the four slices, for comparison
     - 353.1 / 62.3
     - 352.3 / 62.2
     - 352.4 / 62.2

The ECO 2 slice's paths are stepping B's (runs/eco-stepping-b.rst,
Timing).

Equivalence
-----------

.. list-table::
   :header-rows: 1

   * - proof
     - ECO 1
     - ECO 2
   * - slice, synthesized netlist against the patched RTL
       (``equiv-synth-b-pdcr_slice``)
     -
     - EQUIVALENT
   * - slice, final netlist against the patched RTL, scan held
       (``equiv-final-b-pdcr_slice``)
     -
     - EQUIVALENT
   * - top, synthesized netlist against the patched RTL
       (``equiv-synth-b-pdcr_top``)
     - EQUIVALENT
     - EQUIVALENT
   * - top, patched synthesis against the patched RTL with grafted hints,
       then final netlist against it register by register, scan held
       (``equiv-final-b-pdcr_top``, stepping B's two proofs)
     - EQUIVALENT, both proofs
     - EQUIVALENT, both proofs
   * - sign-off ``equiv``, final netlist against stepping A's synthesis
       with the same patch
     - pass, 4,891 registers
     - pass, 4,892 registers
   * - sign-off ``rtl``, final netlist against the patched RTL
     - pass, 971 of 15,919 points by 20,000 random cycles
     - pass, 970 of 15,926 points by 20,000 random cycles

The slice of ECO 2 passes ``rtl`` with 823 of 7,814 points left to the
random cycles. The top's final netlist of each change is proved against
its RTL as stepping B's is (runs/eco-stepping-b.rst, Equivalence): the
patched synthesis against the RTL, with hints from stepping A's synthesis
run again with the patched logic grafted in, and the final netlist
against that synthesis register by register with scan enable held at 0
and the glitch rule off for the two clocks. ``make eco1-equiv
eco2-equiv``, run in ``make eco-changes`` at the release 1.1 commit (log
of the changes' run, runs/release-1.1.rst), gave EQUIVALENT for every
proof; there is no single proof of a top's final netlist against its RTL.
The points that ``rtl`` leaves to random cycles are products
and the registers next to them: at the top the tap engine's gradients,
errors and angle (849 points) and the seed engine's multipliers, in the
slice the test phases, the equalizer's products and the derotator's
rotated values. No changed or new register is among them, and the tap
accumulators, which take the new cross step, are proved.

Bench runs
----------

A change alone must pass the runs of stepping B's list that follow from
its own part of the specification (interface specification, Stepping B)
and the runs of stepping A's list whose expected results it leaves as
they are. ``tb/eco1_runs.txt`` and ``tb/eco2_runs.txt`` hold them, one
``plusargs`` entry a line.

.. list-table:: ECO 1
   :header-rows: 1

   * - run
     - reason
   * - ``b_cross_half_step``, ``b_cross_largest_code``
     - the change itself: cross taps at half step in tracking, with code 16
       at ``STEP.TRK`` = 15. Neither case sets ``PRE_DEROT``
   * - ``b_valid_gaps``, ``b_angle_threshold``
     - the cross step with idle cycles and with symbol pairs on the first
       phase-difference threshold. Neither sets ``PRE_DEROT``
   * - ``b_seeded_tracking``
     - a start that seeds the taps from the capture, then tracking at the
       half cross step, so that the seed engine runs (added after the
       whole run below)
   * - ``workload`` with ``+case=b_cross_half_step``
     - the throughput figure (``bench_symbols_per_cycle``) on a case in
       tracking; stepping A's own ``workload`` case ends with other cross
       taps
   * - ``port_reset`` with ``+case=b_cross_half_step``
     - the port reset over a case of the change
   * - ``registers``
     - ``CTRL`` bit 8 stays reserved without ECO 2, so it must read 0 after
       a write of all ones, as stepping A requires
   * - ``core_reset``
     - its case ``keep_taps_freeze`` freezes the taps, so the cross step
       never applies and the resets are stepping A's

.. list-table:: ECO 2
   :header-rows: 1

   * - run
     - reason
   * - ``registers`` with ``+stepping=B``
     - ``CTRL`` bit 8 written and read back
   * - ``b_pre_derotation_acquisition``
     - ``PRE_DEROT`` set in a run that stays in acquisition (added after
       the sign-off runs below)
   * - ``core_reset`` with ``+stepping=B``
     - the resets, which ECO 2 must keep
   * - ``workload``, ``valid_gaps``, ``seed_jones_30``,
       ``seed_zero_capture``, ``quadrant_wraps``,
       ``restart_window_change``, ``window60_high_noise``,
       ``minimum_every_quadrant``, ``largest_step_code``, ``port_reset``
     - with bit 8 clear, which these runs never set, every symbol is
       derotated and the taps take stepping A's steps, so every result of
       stepping A holds

The sign-off command allows a bench twelve runs (check ``design``, item
``bench/runs``). ECO 2's list had 13 after ``b_pre_derotation_acquisition``
came in, so ``pdcr_slice_eco2`` and ``pdcr_top_eco2`` failed ``design``, as
``pdcr_slice_b`` did with stepping B's 13 runs. One run may now play a
second case after a reset between them (``+then=``): ECO 2's list plays
``seed_jones_30`` and then ``seed_zero_capture`` in one run and has 12
runs, and stepping B's list joins ``b_cross_half_step`` with
``b_cross_largest_code`` and ``b_pre_derotation`` with
``b_pre_derotation_switch`` and has 11. No case is dropped. That the check
fails on a list of 13 was shown on a copy of the repository whose stepping
B list had two more runs, after ``make stepping-b-rtl`` had written the
design description again::

    $ signoff run signoff/pdcr_slice_b.toml --only design --out build/signoff/neg13c
    FAIL  design       13 of 14 items passed, 7 s
            fail bench/runs: 13 runs (at most 12)

With one run more than the committed list (12) the same check passed.
CI runs ``--only design`` on every configuration (``make
design-configs``).

Every run of stepping A's and stepping B's lists was also played on each
RTL copy, to find which ones fail and why:

.. list-table::
   :header-rows: 1

   * - RTL
     - runs that pass
     - runs that fail
   * - ECO 1
     - the six above, and ``core_reset`` with ``+stepping=B``
     - the other ten runs of stepping A, whose cases reach tracking with
       moving cross taps; ``registers`` with ``+stepping=B``; the three
       ``PRE_DEROT`` runs
   * - ECO 2
     - the twelve above, and ``core_reset`` without ``+stepping=B``
     - ``registers`` (bit 8 reads 1); the four cross step runs; the three
       ``PRE_DEROT`` runs

The three ``PRE_DEROT`` runs (``b_pre_derotation``,
``b_pre_derotation_switch``, ``b_ctrl_bit8_reset``) fail on ECO 2 alone
although ECO 2 is what they test. Their cases go on into tracking
(``ACQ_LEN`` = 512), and the model gave their expected symbols with the
cross taps at half step. On ECO 2's RTL the outputs of
``b_pre_derotation`` match the symbols before derotation up to output
513::

    ERROR at 4964.808 ns (clk cycle 5591): output 514 at stream cycle 576: expected 5857acb9ab9438ccda2a565489d5
          (before derotation), got 5857acb9ab9438ccda2a565489d4

``b_pre_derotation_switch`` goes wrong at output 510, in the derotated
form before its first write, for the same reason.

The case ``b_pre_derotation_acquisition`` (commit 4011180) therefore sets
``PRE_DEROT`` in a run that ends before acquisition does, and ECO 2's list
plays it: it passes on ECO 2 alone and on stepping B and fails on
stepping A. It came after the sign-off runs below.

The negative case of ``make bench-change`` is the same play with every run
of both lists: it failed on each RTL copy (7 of 21 runs passed on ECO 1,
13 of 21 on ECO 2).

Sign-off
--------

A first round ran each configuration with ``--only`` (``make
signoff-change-NAME``) in a filled build folder, where ``levels`` failed
at the ECO 1 top because stepping A's slice GDS had been merged again
after its whole run, with new dates in its headers (commit e089327 now
writes none). The round that counts ran in the build folder of release
1.0, whose slice GDS and sign-off reports belong together, at commit
e089327, one configuration at a time.

With ``--only lock,design,bench,frozen,placement,goals,equiv,rtl,slack,
electrical,levels`` every configuration passed what it ran::

    SIGNOFF PARTIAL pdcr_top_eco1 (not signed off): 11 passed
    SIGNOFF PARTIAL pdcr_slice_eco2 (not signed off): 10 passed; not applicable: levels
    SIGNOFF PARTIAL pdcr_top_eco2 (not signed off): 11 passed

Then each ran whole, with ``--record``:

.. list-table::
   :header-rows: 1

   * - configuration
     - run
     - last line
   * - ``pdcr_slice_eco2``
     - eco2-slice-1
     - ``SIGNOFF PASS pdcr_slice_eco2: 29 passed; not applicable: antenna,
       rebuilt, levels, faults, record``
   * - ``pdcr_top_eco1``
     - eco1-top-1
     - ``SIGNOFF FAIL pdcr_top_eco1 (not signed off): 28 passed; failed:
       coverage, mutants``
   * - ``pdcr_top_eco2``
     - eco2-top-1
     - ``SIGNOFF PASS pdcr_top_eco2: 30 passed; not applicable: antenna,
       rebuilt, faults, record``

The ECO 1 top failed coverage (71.6% of lines and 60.5% of branches,
against 90%) and mutants, because every run of its list started from
written taps, so the seed engine never ran. The case
``b_seeded_tracking`` (commit a0b0d09) seeds the taps from the capture
and then tracks at the half cross step. With it in the list,
``--only bench,coverage,mutants`` passed all three at the ECO 1 top::

    PASS  bench        13 of 13 items passed, 376 s
    PASS  coverage     3 of 3 items passed, 379 s
    PASS  mutants      2 of 2 items passed, 1358 s

``runs/signoff.csv`` holds the figures of the three whole runs. Those of
the ECO 1 top come from the run that failed coverage and mutants, which
do not change its timing, power or area figures.

Open
----

- The ECO 1 top has no SIGNOFF PASS: its whole run failed coverage and
  mutants before its bench list gained a seeded start, and was not run
  again. The ECO 2 slice and the ECO 2 top have SIGNOFF PASS.
- ``frozen``, ``equiv`` and ``rtl`` pass at every level, but neither
  top's final netlist is proved against its RTL by the equivalence tool
  itself.
- The ECO 2 top names stepping B's slice views, GDS and whole run as its
  partition, since the ECO 2 slice's files are the same.
- The layout stage's reports call each change's result "stepping B".

Whole runs at d577fe5
---------------------

Each configuration ran whole again at commit d577fe5, the commit of the
release 1.1 run, in a clone with a build folder of its own: ``make
eco-changes`` (stepping A's levels, each change's layouts, benches,
proofs and frozen grid checks), then ``make signoff-full-NAME
SIGNOFF_JOBS=4``. These runs ran beside the release run, not alone.

``make eco-changes`` passed: ECO 1's list 9 of 9 runs, ECO 2's 12 of 12,
every proof of ``eco1-equiv`` and ``eco2-equiv`` EQUIVALENT (the tops'
final netlists by stepping B's two proofs), and the frozen grid check of
each changed level, for example::

    PASS  VDD special wiring: 21891 shapes the same (DRCFILL 4235, FOLLOWPIN 3912, STRIPE 13744; 14936 vias)
    PASS  blocks: 6 in the same places (fakeram_256x64 2, pdcr_slice 4)

.. list-table::
   :header-rows: 1

   * - configuration
     - run
     - last line
   * - ``pdcr_slice_eco2``
     - eco2-slice-2
     - ``SIGNOFF PASS pdcr_slice_eco2: 30 passed; not applicable: antenna,
       rebuilt, levels, faults``
   * - ``pdcr_top_eco1``
     - eco1-top-3
     - ``SIGNOFF PASS pdcr_top_eco1: 31 passed; not applicable: antenna,
       rebuilt, faults``
   * - ``pdcr_top_eco2``
     - eco2-top-2
     - ``SIGNOFF FAIL pdcr_top_eco2 (not signed off): 5 passed; failed:
       ...`` (every layout check errored)

Two first tries in that folder stopped on missing inputs, and were ended:
the SRAMs' sign-off views (``build/macros``), which only stepping A's
sign-off targets made (a later commit makes every configuration's
sign-off make them), and stepping A's slice sign-off report, which the
ECO 1 top reads for the slice's power; eco1-top-3 ran with that report
copied from the release run's folder at the same commit, whose slice DEF
is the same file. ``pdcr_top_eco2`` errored on every layout check because
its configuration names stepping B's slice views
(``build/stepping_b/pdcr_slice/final_views``), which that folder did not
hold; it has no whole run at d577fe5, and its last whole run is eco2-top-1
at e089327. ECO 1 alone now has SIGNOFF PASS at the top (eco1-top-3:
setup +23.4 ps, hold +12.4 ps, IR 0.76%, 13 cells added, 1 removed, 0
moved, 29 nets rerouted, coverage 97.1% lines and 95.4% branches, mutants
30 of 30 and 20 of 20).

Whole runs at 96f84f5
---------------------

Each configuration ran whole at commit 96f84f5, release 1.1, after the
release run and in its build folder, by ``make signoff-changes
SIGNOFF_RELEASE=--release SIGNOFF_JOBS=8`` (19:01 to 19:50 on 2026-12-22).
The target builds ECO 1's top and ECO 2's slice and top from stepping A's
routed levels, then runs the three sign-offs one after another, with no
other sign-off on the machine. ``pdcr_top_eco2`` reads stepping B's slice
views and the whole run slice-eco-4 of the release run; from 661b3d5 a
top's sign-off makes them where they are missing.

.. list-table::
   :header-rows: 1

   * - configuration
     - run
     - verdict
     - setup, hold
     - IR drop
     - cells added, removed, moved
   * - ``pdcr_top_eco1``
     - eco1-top-4
     - SIGNOFF PASS, 31 passed
     - +23.4 ps, +12.4 ps
     - 0.76%
     - 13, 1, 0
   * - ``pdcr_slice_eco2``
     - eco2-slice-3
     - SIGNOFF PASS, 30 passed
     - +29.8 ps, +11.8 ps
     - 0.80%
     - 96, 102, 0
   * - ``pdcr_top_eco2``
     - eco2-top-3
     - SIGNOFF PASS, 31 passed
     - +23.3 ps, +12.4 ps
     - 0.76%
     - 35, 12, 0

Each passed ``record`` against its row in ``runs/signoff.csv``, and
``levels`` found the whole run of the slice under each top (stepping A's
slice-route-18 for ECO 1, stepping B's slice-eco-4 for ECO 2). Coverage
was 97.1% lines and 95.4% branches at the ECO 1 top, 100% and 98.3% at
the ECO 2 slice and 98.3% and 97.4% at the ECO 2 top. Mutants were 30 of
30 at every level, and 20 of 20, 18 of 20 and 20 of 20 of the control
set. Then ``make eco1-equiv eco2-equiv check-frozen-grid-changes`` ran in
the same folder at 96f84f5 (2 min 51 s, exit 0): every proof ended
EQUIVALENT, the tops' final netlists by stepping B's two proofs and the
ECO 2 slice's by one, and the frozen grid check passed at each changed
level::

    PASS  VDD special wiring: 21891 shapes the same (DRCFILL 4235, FOLLOWPIN 3912, STRIPE 13744; 14936 vias)
    PASS  VDD special wiring: 4727 shapes the same (DRCFILL 943, FOLLOWPIN 708, STRIPE 3076; 3286 vias)
    PASS  blocks: 6 in the same places (fakeram_256x64 2, pdcr_slice 4)
    PASS  blocks: 2 in the same places (fakeregfile_64x64 2)

Whole runs at cf1a098
---------------------

Each configuration ran whole again at commit cf1a098, release 1.2, by
``make signoff-changes SIGNOFF_RELEASE=--release SIGNOFF_JOBS=8`` (12:46 to
14:18 on 2026-12-23) in a fresh build folder after ``make signoff`` of
steppings A to C there, one sign-off at a time: eco1-top-5, eco2-slice-4
and eco2-top-4, each SIGNOFF PASS (31, 30 and 31 passed) with the figures
of the runs at 96f84f5 above. ``make eco1-equiv eco2-equiv
check-frozen-grid-changes`` in the same folder ended with every proof
EQUIVALENT and the frozen grid check passing (runs/release-1.2.rst, Each
change alone).
