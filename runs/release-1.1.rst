Release 1.1
===========

Release 1.1 is to add stepping C (interface specification, Stepping C), a
metal-only change of stepping B's routed top, and to leave steppings A and
B as release 1.0 built them. **It is not made**: its first run, at commit
d577fe5, stopped at stepping C's sign-off. The run was one command in a
fresh clone with an empty build folder, with no
environment but ``PATH``, ``HOME``, ``FLOW_HOME``, ``PDK_ROOT`` and
``PYTHON_EXE``::

    make signoff SIGNOFF_RELEASE=--release SIGNOFF_JOBS=8

The run started at 11:37 on 2026-12-22 and ended with exit status 2 at
14:29 (2 h 52 min), with ``signoff stopped at signoff-full-pdcr_top_c``.
It built both levels of stepping A to GDS with their timing views,
patched them into stepping B, changed stepping B's top by metal into
stepping C, wrote each level's hand-off views before its sign-off, and
signed off stepping A's and B's four configurations under the release
bars with the own checks of both. ``pdcr_top_c`` failed ``record``, so
``checks-c`` and ``make handoff`` did not run. Other runs used the machine
at the same time (the changes alone, below, and a CI run), so the times
are not those of a run alone.

Sign-off
--------

``--release`` allows no open item and compares the main figures with
``runs/signoff.csv`` (check ``record``); ``rebuilt`` compared each level's
views with the committed ones and passed on all five. Setup and hold are
the worst over both modes and all corners.

.. list-table::
   :header-rows: 1

   * - configuration
     - run
     - verdict
     - setup, hold
     - IR drop
     - cells
   * - ``pdcr_slice``
     - slice-route-17
     - SIGNOFF PASS, 30 passed
     - +29.8 ps, +11.8 ps
     - 0.80%
     - 18,082
   * - ``pdcr_top``
     - top-route-14
     - SIGNOFF PASS, 31 passed
     - +23.3 ps, +12.4 ps
     - 0.76%
     - 47,375
   * - ``pdcr_slice_b``
     - slice-eco-3
     - SIGNOFF PASS, 31 passed
     - +29.8 ps, +11.8 ps
     - 0.76%
     - 18,076
   * - ``pdcr_top_b``
     - top-eco-3
     - SIGNOFF PASS, 32 passed
     - +23.4 ps, +12.4 ps
     - 0.76%
     - 47,407
   * - ``pdcr_top_c``
     - top-c-1
     - SIGNOFF FAIL, 31 passed, ``record`` failed
     - +23.6 ps, +12.4 ps
     - 0.76%
     - 47,407

The last lines of the five runs::

    SIGNOFF PASS pdcr_slice: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS pdcr_top: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS pdcr_slice_b: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS pdcr_top_b: 32 passed; not applicable: antenna, faults
    SIGNOFF FAIL pdcr_top_c (not signed off): 31 passed; failed: record; not applicable: antenna, faults

``record`` of ``pdcr_top_c`` reported::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for pdcr_top_c: run once with --record, and commit it

No run of ``pdcr_top_c`` with ``--record`` was made before the release
run, so the release could not pass; the row must come from such a run,
and the release run must then be made again.

Steppings A and B are release 1.0's
-----------------------------------

The LEF and SDC views of both levels of steppings A and B, built by this
run, are equal byte for byte to release 1.0's committed views, and their
Liberty views agree within the sign-off command's tolerance (check
``rebuilt`` of the four configurations). The final DEF of stepping A's levels is the same file in this run's folder
and in the folder of the changes' run at the same commit. Their figures are
release 1.0's, and the README gives them with the runs of this release.

Own checks
----------

``make checks`` passed 10 of 10 and ``make checks-b`` 6 of 6 (scan shift
at both levels, flat timing, clock tree, the frozen grid check of both
stepping B levels and its negative test). Lines from them:

.. code-block:: text

    PASS  flat func slow setup slack 17.8 ps, TNS 0.0 ps
    PASS  flat func fast hold slack 12.0 ps
    PASS  flat func slow clk insertion 430.5 ps at u_slice1/..., at most 595 ps
    PASS  flat func slow clk spread 90.8 ps over all 14567 sinks, ...
    PASS  flat func slow setup slack 17.7 ps, TNS 0.0 ps          (stepping B)
    PASS  flat func slow clk spread 91.0 ps over all 14572 sinks, ... (stepping B)

``make checks-c`` did not run.

Each change alone
-----------------

Each change's configuration ran whole at d577fe5 in a second clone with a
build folder of its own (runs/eco-changes.rst): ``pdcr_slice_eco2``
(eco2-slice-2) SIGNOFF PASS, 30 passed; ``pdcr_top_eco1`` (eco1-top-3)
SIGNOFF PASS, 31 passed, after stepping A's slice sign-off report was
copied from the release run's folder (same commit, same slice DEF);
``pdcr_top_eco2`` (eco2-top-2) errored on every layout check, since that
folder held no stepping B slice views, which its configuration names, so
it has no whole run at this commit.

Hand-off views
--------------

``make handoff`` did not run, so there is no release 1.1 hand-off folder
and no manifest. Each level's LEF, Liberty and SDC views were written
before its sign-off, and ``rebuilt`` found them equal to the committed
ones: release 1.0's for steppings A and B, and ``views/release-1.1`` for
stepping C's top.

What the release does not show
------------------------------

- The release itself: ``pdcr_top_c`` failed ``record``, and ``checks-c``,
  ``make handoff`` and the manifest did not run.
- Stepping C's final netlist is not proved by the equivalence tool:
  ``make equiv-c`` ended INCONCLUSIVE in its first proof (516 compare
  points undecided, budget of 3,600 s exhausted).
- DRC ran on the windows that the sign-off command chooses, and ``rtl``
  leaves the products' points to 20,000 random cycles, as in release 1.0.
- SRAM timing rests on typical-only views with a 10% derate.
