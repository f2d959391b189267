Release 1.0
===========

Release 1.0 is commit c806b94. It was built and
judged by one run in a fresh clone with an empty build folder, with no
environment but ``PATH``, ``HOME``, ``FLOW_HOME``, ``PDK_ROOT`` and
``PYTHON_EXE``::

    make signoff SIGNOFF_RELEASE=--release SIGNOFF_JOBS=8

The run started at 23:20 on 2026-12-21 and ended with exit status 0 at
01:42 (2 h 22 min). It built both levels of stepping A to GDS with their
timing views, patched them into stepping B, signed off all four
configurations under the release bars, ran the project's own checks of
both steppings and wrote the hand-off views of both.

Sign-off
--------

Every configuration passed with ``--release``, which allows no open item
and compares the main figures with ``runs/signoff.csv`` (check
``record``). Setup and hold are the worst over both modes and all corners.

.. list-table::
   :header-rows: 1

   * - configuration
     - run
     - verdict
     - setup, hold
     - IR drop
     - cells
     - time
   * - ``pdcr_slice``
     - slice-route-16
     - SIGNOFF PASS, 29 passed
     - +29.8 ps, +11.8 ps
     - 0.80%
     - 18,082
     - 17 min
   * - ``pdcr_top``
     - top-route-13
     - SIGNOFF PASS, 30 passed (``levels`` included)
     - +23.3 ps, +12.4 ps
     - 0.76%
     - 47,375
     - 47 min
   * - ``pdcr_slice_b``
     - slice-eco-2
     - SIGNOFF PASS, 30 passed (``frozen`` and ``goals`` included)
     - +29.8 ps, +11.8 ps
     - 0.76%
     - 18,076
     - 15 min
   * - ``pdcr_top_b``
     - top-eco-2
     - SIGNOFF PASS, 31 passed (``frozen``, ``goals`` and ``levels``
       included)
     - +23.4 ps, +12.4 ps
     - 0.76%
     - 47,407
     - 44 min

The last lines of the four runs::

    SIGNOFF PASS pdcr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pdcr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS pdcr_slice_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pdcr_top_b: 31 passed; not applicable: antenna, rebuilt, faults

The final DEF of each level is the same file, byte for byte, as that of
the earlier runs slice-route-15, top-route-12, slice-eco-1 and top-eco-1,
so the figures of the README and of those runs' records hold for the
release.

Own checks
----------

``make checks`` passed 10 of 10 (negative inputs, four-state reset of the
RTL and of the placed netlist, scan shift at both levels, flat timing,
clock tree, cells, both floorplans), and ``make checks-b`` passed 4 of 4
(scan shift at both levels, flat timing, clock tree). Lines from them:

.. code-block:: text

    PASS  flat func slow setup slack 17.8 ps, TNS 0.0 ps
    PASS  flat func fast hold slack 12.0 ps
    PASS  flat func slow clk spread 90.8 ps over all 14567 sinks, ...
    PASS  block 119703 placed cells (4 x 18082 in the slices, 47375 in the top), +3.2% from about 116000, within 10%
    PASS  flat func slow setup slack 17.7 ps, TNS 0.0 ps          (stepping B)
    PASS  flat func slow clk spread 91.0 ps over all 14572 sinks, ... (stepping B)

``make handoff`` then wrote GDS, LEF, Liberty at the slow, typical and
fast corners (each in a session of its own), netlist, SPEF and one SDC a
mode for both levels of both steppings under ``build/handoff/``.

What the release does not show
------------------------------

- DRC ran on 36 of the slice's 80 windows and on 113 of the top's 561, as
  the sign-off command chooses them. The markers in the rules that stock
  blocks break too (15 rules at the top) are not judged.
- ``rtl`` is not a full proof at any level: 823 compare points of the
  slice and 971 of the top (970 in stepping B), in the products of the
  derotator and of the seed engine's solver, rest on 20,000 random cycles.
- At this commit the equivalence tool proved stepping B's slice and the
  synthesis of both levels equal to the patched RTL, but not the final
  netlist of stepping B's top. A later commit proves it through the
  patched synthesis (runs/eco-stepping-b.rst).
- At this commit the mutants check of stepping B leaves the survivors
  that stepping A's bench kills: ``u_phase_fifo.write_pointer[3]`` stuck
  at 0 in the slice and bit 4 of a product in ``u_taps.u_angle`` at the
  top. Both are killed by the bench runs ``b_valid_gaps`` and
  ``b_angle_threshold`` of commit 439750c (``--only mutants`` in a
  scratch clone: top 30 of 30 and 20 of 20, slice 29 of 30 and 18 of 20),
  which came after the release.
- SRAM timing rests on typical-only views with a 10% derate.

Commits after the release
-------------------------

Commits after c806b94 add tests, configurations and records, and leave
the final DEF of every level as it is: two stepping B bench runs
(439750c), each change alone with its own configurations (581dd61, see
runs/eco-changes.rst), and a GDS merge without header dates (e089327),
which changes the bytes of every GDS but not its layout.
