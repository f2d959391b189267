Release 1.1
===========

Release 1.1 is commit 96f84f5. It adds stepping C (interface
specification, Stepping C), a metal-only change of stepping B's routed top,
and leaves steppings A and B as release 1.0 built them. The release run
was one command in a fresh clone of 96f84f5 with an empty build folder,
with no environment but ``PATH``, ``HOME``, ``FLOW_HOME``, ``PDK_ROOT`` and
``PYTHON_EXE``::

    make signoff SIGNOFF_RELEASE=--release SIGNOFF_JOBS=8

It started at 17:25 on 2026-12-22 and ended with exit status 0 at 18:55
(1 h 30 min). Other runs shared the machine: a build of stepping C with
its proofs in a folder of its own, and no other sign-off. It built both levels of stepping A to
GDS with their timing views, patched them into stepping B, changed stepping
B's top by metal into stepping C, wrote each level's hand-off views before
its sign-off, signed off the five configurations under the release bars,
ran the own checks of each stepping and wrote the hand-off folder.

Sign-off
--------

``--release`` allows no open item and compares the main figures with
``runs/signoff.csv`` (check ``record``); ``rebuilt`` compared each level's
views with the committed ones. Setup and hold are the worst over both
modes and all corners.

.. list-table::
   :header-rows: 1

   * - configuration
     - run
     - verdict
     - setup, hold
     - IR drop
     - cells
   * - ``pdcr_slice``
     - slice-route-18
     - SIGNOFF PASS, 30 passed
     - +29.8 ps, +11.8 ps
     - 0.80%
     - 18,082
   * - ``pdcr_top``
     - top-route-15
     - SIGNOFF PASS, 31 passed
     - +23.3 ps, +12.4 ps
     - 0.76%
     - 47,375
   * - ``pdcr_slice_b``
     - slice-eco-4
     - SIGNOFF PASS, 31 passed
     - +29.8 ps, +11.8 ps
     - 0.76%
     - 18,076
   * - ``pdcr_top_b``
     - top-eco-4
     - SIGNOFF PASS, 32 passed
     - +23.4 ps, +12.4 ps
     - 0.76%
     - 47,407
   * - ``pdcr_top_c``
     - top-c-3
     - SIGNOFF PASS, 32 passed
     - +23.6 ps, +12.4 ps
     - 0.76%
     - 47,407

The last lines of the five runs::

    SIGNOFF PASS pdcr_slice: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS pdcr_top: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS pdcr_slice_b: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS pdcr_top_b: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS pdcr_top_c: 32 passed; not applicable: antenna, faults

Lines of ``pdcr_top_c``'s report::

    frozen    base_layers 0 changes, placement 0 changes, clock_tree 0 changes, outline 0 changes,
              ports 0 changes, pins 0 changes, pin_order 0 changes
    goals     cells_added 0 (at most 0), cells_moved 0 (at most 0), nets_rerouted 19 (at most 20)
    levels    pdcr_slice: build/signoff/pdcr_slice_b/report.json says PASS
    rebuilt   views/release-1.1/stepping_c/pdcr_top/pdcr_top_slow.lib: 0 entries differ
    mutants   all 100 % (at least 85), 30 of 30 caught; control 100 % (at least 70), 20 of 20 caught
    coverage  lines 97.83 % (at least 90), branches 96.095 % (at least 90)
    ir        drop/VSS 0.76286 % (at most 2), 5.34 mV at u_stokes.u_cap_y.u_macro

Own checks
----------

``make checks`` passed 10 of 10, ``make checks-b`` 6 of 6 and
``make checks-c`` 4 of 4 (scan shift over the top's chains, flat timing,
clock tree and the frozen grid check against stepping B's top). Lines from
them:

.. code-block:: text

    PASS  flat func slow setup slack 17.8 ps, TNS 0.0 ps
    PASS  flat func slow clk spread 90.8 ps over all 14567 sinks, ...
    PASS  flat func slow setup slack 17.5 ps, TNS 0.0 ps                 (stepping C)
    PASS  flat func fast hold slack 12.0 ps                              (stepping C)
    PASS  flat func slow clk insertion 430.7 ps at u_slice1/..., at most 595 ps   (stepping C)
    PASS  flat func slow clk spread 91.0 ps over all 14572 sinks, ...    (stepping C)
    PASS  VDD special wiring: 21891 shapes the same (DRCFILL 4235, FOLLOWPIN 3912, STRIPE 13744; 14936 vias)
    PASS  blocks: 6 in the same places (fakeram_256x64 2, pdcr_slice 4)

Hand-off views
--------------

``make handoff`` wrote all three steppings' views. The 24 LEF, Liberty and
SDC views of steppings A and B equal release 1.0's committed ones byte for
byte, and stepping C's six top views equal those under
``views/release-1.1``. ``make handoff-release RELEASE=1.1`` wrote
``views/release-1.1/manifest.txt`` from this run's hand-off folder (54
files, the GDS, netlist and SPEF among them).

Equivalence of stepping C
-------------------------

``make equiv-c`` is not part of ``make signoff``. It ran on this run's
netlists at commit 8560981, whose only change to the proof is that the
hints of the first proof keep the first synthesis's flop names (runs/
stepping-c-metal.rst, Equivalence). Both proofs ended EQUIVALENT, in 57 s.

Each change alone
-----------------

After the release run, ``make signoff-changes SIGNOFF_RELEASE=--release
SIGNOFF_JOBS=8`` ran in the same clone and build folder, from 19:01 to
19:50, with no other sign-off on the machine. It built each change's
layouts from stepping A's routed levels and ran the three configurations
whole, one after another, under the release bars (runs/eco-changes.rst,
Whole runs at 96f84f5)::

    SIGNOFF PASS pdcr_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS pdcr_slice_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pdcr_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults
    signoff-changes: 0 failed

Before this run
---------------

The first release 1.1 run, at d577fe5, stopped at stepping C: ``pdcr_top_c``
(top-c-1) passed 31 checks and failed ``record``::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for pdcr_top_c: run once with --record, and commit it

A run of ``pdcr_top_c`` with ``--record`` at 661b3d5 (top-c-2, SIGNOFF
PASS, 31 passed, in a clone with a build folder of its own that held only
what the run needed) wrote its 18 figures, which 96f84f5 commits. The
commit 661b3d5 also makes a top's sign-off run the whole sign-off of the
slice under it where that report is missing, which ECO 2's top had lacked.

What the release does not show
------------------------------

- DRC ran on the windows that the sign-off command chooses (113 of 561 at
  the top), and ``rtl`` leaves the products' points to 20,000 random
  cycles, as in release 1.0.
- SRAM timing rests on typical-only views with a 10% derate.
- Stepping B's, stepping C's and each change's top are proved equal to
  their RTL through a chain of two proofs, with the glitch rule off for
  their two clocks.
