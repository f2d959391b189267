Release 1.2
===========

Release 1.2 is commit cf1a098. It adds stepping D (interface specification,
Stepping D): stepping C's function in new layouts of both levels with the
block's own logic power 14.7% lower, at the same outlines and top pins.
Steppings A, B and C stay as release 1.1 built them. The release run was
one command in a fresh clone of cf1a098 with an empty build folder, beside
the locked testbench so that ``lock`` compares it, with no environment but
``PATH``, ``HOME``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE``::

    make signoff SIGNOFF_RELEASE=--release SIGNOFF_JOBS=8

It started at 06:41 on 2026-12-23 and ended with exit status 0 at 08:37
(1 h 56 min). Other runs shared the machine: equivalence and formal proofs
of stepping D in the working build folder (up to four threads), and no
other sign-off. It built both levels of stepping A to GDS with their
timing views, patched them into stepping B, changed stepping B's top by
metal into stepping C, laid out both levels of stepping D anew from its
RTL, wrote each level's hand-off views before its sign-off, signed off the
seven configurations under the release bars, ran the own checks of each
stepping and stepping D's top pin check, and wrote the hand-off folder.

Every final layout equals the one that it stands for byte for byte: the
final DEFs of steppings A, B and C equal those of the release 1.1 run, and
stepping D's equal those of slice-d-5 and top-d-10.

Sign-off
--------

``--release`` allows no open item and compares the main figures with
``runs/signoff.csv`` (check ``record``); ``rebuilt`` compared each level's
views with the committed ones, and ``lock`` compared the project's copies
of the locked limits and testbench (252 files) in every configuration.
Setup and hold are the worst over both modes and all corners.

.. list-table::
   :header-rows: 1

   * - configuration
     - run
     - verdict
     - setup, hold
     - IR drop
     - placed cells
   * - ``pdcr_slice``
     - slice-route-19
     - SIGNOFF PASS, 30 passed
     - +29.8 ps, +11.8 ps
     - 0.80%
     - 18,082
   * - ``pdcr_top``
     - top-route-16
     - SIGNOFF PASS, 31 passed
     - +23.3 ps, +12.4 ps
     - 0.76%
     - 47,375
   * - ``pdcr_slice_b``
     - slice-eco-5
     - SIGNOFF PASS, 31 passed
     - +29.8 ps, +11.8 ps
     - 0.76%
     - 18,076
   * - ``pdcr_top_b``
     - top-eco-5
     - SIGNOFF PASS, 32 passed
     - +23.4 ps, +12.4 ps
     - 0.76%
     - 47,407
   * - ``pdcr_top_c``
     - top-c-4
     - SIGNOFF PASS, 32 passed
     - +23.6 ps, +12.4 ps
     - 0.76%
     - 47,407
   * - ``pdcr_slice_d``
     - slice-d-6
     - SIGNOFF PASS, 30 passed
     - +22.4 ps, +12.7 ps
     - 0.37%
     - 17,170
   * - ``pdcr_top_d``
     - top-d-11
     - SIGNOFF PASS, 31 passed
     - +28.8 ps, +11.1 ps
     - 0.76%
     - 44,574

The last lines of the seven runs::

    SIGNOFF PASS pdcr_slice: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS pdcr_top: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS pdcr_slice_b: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS pdcr_top_b: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS pdcr_top_c: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS pdcr_slice_d: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS pdcr_top_d: 31 passed; not applicable: frozen, antenna, faults

Lines of ``pdcr_slice_d``'s and ``pdcr_top_d``'s reports::

    lock      files 0 of 252 locked files are missing or changed
    goals     die_area_um2 7175.3 (at most 7200), logic_power_mw 3.0686 (at most 3.15)          (slice)
    goals     throughput_gbd 4.5005 (at least 4.5), die_area_um2 54428 (at most 54500),
              logic_power_mw 6.2018 (at most 6.88)                                              (top)
    rebuilt   views/release-1.2/stepping_d/pdcr_top/pdcr_top.lef: equals build/handoff/stepping_d/pdcr_top/pdcr_top.lef
    levels    pdcr_slice: build/signoff/pdcr_slice_d/report.json says PASS
    mutants   all 93.333 % (at least 85), 28 of 30 caught; control 90 % (at least 70), 18 of 20     (slice)
    mutants   all 96.667 % (at least 85), 29 of 30 caught; control 80 % (at least 70), 16 of 20     (top)
    ir        drop/VDD 0.36571 % (at most 1) (slice); drop/VSS 0.76257 % (at most 2) (top)

Stepping C's ``frozen`` check found 0 changes of base layers, placement,
clock tree, outline, ports, pins and pin order, and its goals 0 cells
added or moved and 19 nets rerouted (at most 20), as in release 1.1.

Own checks
----------

``make checks`` passed 10 of 10, ``make checks-b`` 6 of 6, ``make
checks-c`` 4 of 4 and ``make checks-d`` 10 of 10, and ``make
check-lef-pins-d`` passed (stepping D's top abstract: 169.398 by 321.3 um,
451 pins, each with stepping C's direction, use, layers and shapes).
Lines of stepping D's checks:

.. code-block:: text

    PASS  flat func slow setup slack 17.6 ps, TNS 0.0 ps
    PASS  flat func fast hold slack 11.0 ps
    PASS  flat func slow clk insertion 440.5 ps at slice_rst_n[1]$_DFF_P_/CLK, at most 595 ps (earliest sink 348.2 ps, 13906 sinks)
    PASS  flat func slow clk spread 92.2 ps over all 13906 sinks, ...
    PASS  flat func slow clk skew 66.3 ps between registers that exchange data, common path credited, at most 100 ps
    PASS  block SLVT 22690 of 113254 cells, 20.0%, at most 32%
    PASS  block 113254 placed cells, at most 119703
    PASS  chain 13: 512 bits out after exactly 1593 shifts, inverted (269 and 267 bits differ one shift early and late)

Hand-off views
--------------

``make handoff`` wrote all four steppings' views; ``rebuilt`` showed the
views of steppings A and B equal to release 1.0's, stepping C's to release
1.1's and stepping D's to those committed under ``views/release-1.2``.
``make handoff-release RELEASE=1.2`` wrote ``views/release-1.2/manifest.txt``
from this run's hand-off folder (72 files: stepping D's twelve views
committed under ``views/release-1.2``, 36 views of earlier releases named by
the release that committed them, and 24 GDS, netlist and SPEF files kept
out of the repository).

Each change alone
-----------------

Each change of stepping B alone was signed off whole at cf1a098 in a
second fresh clone with an empty build folder, beside the locked
testbench, with the same environment. The machine had been replaced after
the release run, and that run's build folder was lost with it, so the
folder was built again: ``make signoff SIGNOFF_RELEASE=--release
SIGNOFF_JOBS=8`` from 10:01, stopped by hand at 12:46 once stepping C's top
had its verdict, since the changes read only steppings A and B. Its five
runs gave the same verdicts as the release run::

    SIGNOFF PASS pdcr_slice: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS pdcr_top: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS pdcr_slice_b: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS pdcr_top_b: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS pdcr_top_c: 32 passed; not applicable: antenna, faults

Then ``make signoff-changes SIGNOFF_RELEASE=--release SIGNOFF_JOBS=8`` in
the same folder (12:46 to 14:18, exit 0; ``signoff-changes: 0 failed``)
built ECO 1's top and ECO 2's slice and top from stepping A's routed
levels and ran the three sign-offs one after another, with no other
sign-off on the machine. Each passed ``record`` against its row in
``runs/signoff.csv`` and ``lock`` (0 of 252 locked files missing or
changed).

.. list-table::
   :header-rows: 1

   * - configuration
     - run
     - verdict
     - setup, hold
     - IR drop
     - cells added, removed, moved
   * - ``pdcr_top_eco1``
     - eco1-top-5
     - SIGNOFF PASS, 31 passed
     - +23.4 ps, +12.4 ps
     - 0.76%
     - 13, 1, 0
   * - ``pdcr_slice_eco2``
     - eco2-slice-4
     - SIGNOFF PASS, 30 passed
     - +29.8 ps, +11.8 ps
     - 0.80%
     - 96, 102, 0
   * - ``pdcr_top_eco2``
     - eco2-top-4
     - SIGNOFF PASS, 31 passed
     - +23.3 ps, +12.4 ps
     - 0.76%
     - 35, 12, 0

``levels`` found the whole run of the slice under each top in the same
folder (``pdcr_slice`` for ECO 1, ``pdcr_slice_b`` for ECO 2). Coverage
was 97.1% lines and 95.4% branches at the ECO 1 top, 100% and 98.3% at
the ECO 2 slice and 98.3% and 97.4% at the ECO 2 top; mutants 30 of 30
and 20 of 20 at both tops, and 29 of 30 and 18 of 20 at the ECO 2 slice.
The figures equal those of the changes' runs at release 1.1
(runs/eco-changes.rst). Then ``make eco1-equiv eco2-equiv
check-frozen-grid-changes`` ran in the same folder (14:18 to 14:23, exit
0): every proof ended EQUIVALENT (eight verdicts: the tops' final
netlists by stepping B's two proofs, the ECO 2 slice's synthesized and
final netlists), and the frozen grid check passed at each changed level::

    PASS  VDD special wiring: 21891 shapes the same (DRCFILL 4235, FOLLOWPIN 3912, STRIPE 13744; 14936 vias)
    PASS  VDD special wiring: 4727 shapes the same (DRCFILL 943, FOLLOWPIN 708, STRIPE 3076; 3286 vias)
    PASS  blocks: 6 in the same places (fakeram_256x64 2, pdcr_slice 4)
    PASS  blocks: 2 in the same places (fakeregfile_64x64 2)

Proofs of stepping D
--------------------

``make equiv-d`` and the ``formal-d-*`` targets are not part of ``make
signoff``. They ran on stepping D's layouts in the working build folder,
whose final DEFs equal this run's, at 64d997e, whose only change to the
proofs is the open-value setting and the two formal proofs that go with it
(runs/stepping-d-layout.rst, Proofs): the top's final netlist is
EQUIVALENT to stepping D's RTL in one proof, and the slice's too. At
02ac7fa, whose change is a formal proof alone, the top's tap engine was
proved equal to stepping C's at its outputs (``formal-d-vs-c-tap-full``,
with twin multipliers shared; runs/stepping-d-layout.rst, Proofs).

What the release does not show
------------------------------

- DRC ran on the windows that the sign-off command chooses, and ``rtl``
  leaves the products' points to random cycles, as in release 1.1.
- SRAM timing rests on typical-only views with a 10% derate.
- Stepping B's, stepping C's and each change's top are proved equal to
  their RTL through a chain of two proofs, with the glitch rule off for
  their two clocks.
- Stepping D's RTL is proved equal to stepping C's unit by unit for the
  changed slice units, the top's phase unwrap and, by the project's own
  induction proof with shared products, the top's tap engine, not as a
  whole; the top
  differs by design at the slices' sample pins while no sample is valid.
