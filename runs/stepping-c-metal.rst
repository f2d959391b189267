Stepping C: metal-only change of stepping B's top
=================================================

Stepping C resets ``WINDOW`` to 40 and ``ACQ_LEN`` to 4096 (interface
specification, Stepping C). The RTL is stepping B's with
``eco/stepping_c/reset_values.patch``: in ``pdcr_control`` the reset
values of ``window_half`` and ``start_half`` go from 16 to 20 and that of
``acq_len`` from 2048 to 4096. The plan (plan, Stepping C) was read before
the layout change by a review with no part in it; its findings and fixes
are in the design review (Review of stepping C).

The runs below are part of the release 1.1 run at commit d577fe5
(runs/release-1.1.rst): ``make metal-eco-c`` and the sign-off of
``pdcr_top_c`` (run top-c-1). ``make checks-c`` did not run, since the
sign-off failed ``record`` first.

Change
------

The control unit's reset is synchronous, so each flop's D input is its
next value with the reset folded in, and a new reset value needs no new
flop: the D input of each changed bit is taken through two spare gates.
No bit is stored inverted, so the flops hold the true value, and the
read-back and the scan chains see stepping C's reset value with no
change to either. The layout stage compared stepping B's routed top with
a synthesis of stepping C's RTL over random states and found four
endpoints that differ, each a register whose reset value changes:

.. code-block:: text

    pdcr_top: 4 endpoints changed, 0 added, 0 removed
    register u_regs.u_control.acq_len[11]: reset value 1 becomes 0
    register u_regs.u_control.acq_len[12]: reset value 0 becomes 1
    register u_regs.u_control.start_half[2]: reset value 0 becomes 1
    register u_regs.u_control.window_half[2]: reset value 0 becomes 1

Spare gates
-----------

Each flop's new gates come from the nearest spare cluster with a free
``INVx1`` and a free ``NOR2x1`` (reset value 0 to 1: ``D = INV(NOR2(d,
r))``) or ``NAND2x1`` (1 to 0: ``D = INV(NAND2(d, !r))``), within 60 um.
From the stage's report (``build/stepping_c/pdcr_top/6_eco.rpt``):

.. code-block:: text

    spare spare_16_0 (INVx1_ASAP7_75t_L) for u_regs.u_control.acq_len\[11\]$_SDFFE_PP1P_, 40.7 um from it
    spare spare_16_2 (NAND2x1_ASAP7_75t_L) for u_regs.u_control.acq_len\[11\]$_SDFFE_PP1P_, 41.6 um from it
    spare spare_17_0 (INVx1_ASAP7_75t_L) for u_regs.u_control.acq_len\[12\]$_SDFFE_PP0P_, 38.6 um from it
    spare spare_17_4 (NOR2x1_ASAP7_75t_L) for u_regs.u_control.acq_len\[12\]$_SDFFE_PP0P_, 37.8 um from it
    spare spare_22_0 (INVx1_ASAP7_75t_L) for u_regs.u_control.start_half\[2\]$_SDFFE_PP0P_, 41.5 um from it
    spare spare_22_4 (NOR2x1_ASAP7_75t_L) for u_regs.u_control.start_half\[2\]$_SDFFE_PP0P_, 41.6 um from it
    spare spare_20_0 (INVx1_ASAP7_75t_L) for u_regs.u_control.window_half\[2\]$_SDFFE_PP0P_, 40.3 um from it
    spare spare_20_4 (NOR2x1_ASAP7_75t_L) for u_regs.u_control.window_half\[2\]$_SDFFE_PP0P_, 40.5 um from it

Each flop's reset net came from its D input's cone (``net1254`` for
``acq_len[11]``, ``_04823_`` for ``acq_len[12]``, ``net1256`` for the two
half windows), so no other branch of the reset tree gained a load.

Figures
-------

.. code-block:: text

    after the patch: 0 endpoints differ, 0 missing, 0 extra
    cells 534430 at the start, 534430 now: 0 added, 0 removed, 0 moved, 8 spares used
    nets rerouted: 19, wires cleared on 11

The cell count includes fill and tap cells. The detailed route reported no
violation. The final timing of the layout stage (extracted wires): slow
setup WNS 17.5 ps and hold 27.2 ps, fast setup 197.0 ps and hold 12.8 ps,
TNS 0 at both.

Timing of the changed paths
---------------------------

The D paths of the four flops, from the stage's report
(``6_eco_paths.rpt``, extracted wires, both corners):

.. code-block:: text

    acq_len[11]     slow max 210.1 ps, slow min 130.5 ps, fast max 545.3 ps, fast min 65.7 ps
    acq_len[12]     slow max 207.4 ps, slow min  99.3 ps, fast max 546.9 ps, fast min 48.1 ps
    start_half[2]   slow max  64.0 ps, slow min 210.1 ps, fast max 460.9 ps, fast min 100.7 ps
    window_half[2]  slow max 128.7 ps, slow min 198.0 ps, fast max 511.8 ps, fast min 101.1 ps

Sign-off and checks
-------------------

``pdcr_top_c`` (top-c-1) passed 31 checks under the release bars and
failed ``record``::

    SIGNOFF FAIL pdcr_top_c (not signed off): 31 passed; failed: record; not applicable: antenna, faults
            error run: runs/signoff.csv has no row for pdcr_top_c: run once with --record, and commit it

Among the passed checks: ``frozen`` 7 of 7 against stepping B's final top
(base layers, placement, clock tree, outline, ports, pins, pin order),
``goals`` (``cells_added`` 0, ``cells_moved`` 0, ``nets_rerouted`` 19),
``rebuilt`` 6 of 6 against ``views/release-1.1/stepping_c/pdcr_top``,
``levels`` over stepping B's slice, ``slack`` (setup +23.6 ps, hold +12.4
ps), ``ir`` (0.76%), ``drc``, ``lvs``, ``equiv``, ``rtl``, ``bench``,
``coverage`` (97.8% lines, 96.1% branches) and ``mutants`` (30 of 30 and
20 of 20). The project's frozen grid check of stepping C
(``check-frozen-grid-pdcr_top_c``, in ``checks-c``) did not run in this
run.

Equivalence
-----------

``make equiv-c`` (stepping B's two proofs for the top) ran at d577fe5
with a time budget of 3,600 s. The first proof, the patched synthesis
against stepping C's RTL with grafted hints, ended inconclusive with the
budget spent and 516 compare points undecided, so the second proof did not run, and stepping C's final netlist is not
proved equal to its RTL by the equivalence tool. The undecided points lie
behind the grafted logic (the diagnosis names nets of 1,600 to 7,200
gates). Sign-off's own ``equiv`` and ``rtl`` checks pass.
