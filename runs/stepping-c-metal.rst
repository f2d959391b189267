Stepping C: metal-only change of stepping B's top
=================================================

Stepping C resets ``WINDOW`` to 40 and ``ACQ_LEN`` to 4096 (interface
specification, Stepping C). The RTL is stepping B's with
``eco/stepping_c/reset_values.patch``: in ``pdcr_control`` the reset
values of ``window_half`` and ``start_half`` go from 16 to 20 and that of
``acq_len`` from 2048 to 4096. The plan (plan, Stepping C) was read before
the layout change by a review with no part in it; its findings and fixes
are in the design review (Review of stepping C).

The runs below are part of the release 1.1 run at commit 96f84f5
(runs/release-1.1.rst): ``make metal-eco-c``, the sign-off of
``pdcr_top_c`` (run top-c-3) and ``make checks-c``. The first release run,
at d577fe5, built the same layout (top-c-1), and a run with ``--record``
at 661b3d5 (top-c-2) wrote its figures to ``runs/signoff.csv``.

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

``pdcr_top_c`` (top-c-3) has SIGNOFF PASS under the release bars::

    SIGNOFF PASS pdcr_top_c: 32 passed; not applicable: antenna, faults

Among the passed checks: ``frozen`` 7 of 7 against stepping B's final top
(base layers, placement, clock tree, outline, ports, pins and pin order,
each with 0 changes), ``goals`` (``cells_added`` 0, ``cells_moved`` 0,
``nets_rerouted`` 19), ``rebuilt`` 6 of 6 against
``views/release-1.1/stepping_c/pdcr_top``, ``levels`` over stepping B's
slice, ``record`` against the figures of top-c-2, ``slack`` (setup +23.6
ps, hold +12.4 ps), ``ir`` (0.76%), ``drc``, ``lvs``, ``equiv``, ``rtl``,
``bench``, ``coverage`` (97.8% lines, 96.1% branches) and ``mutants`` (30
of 30 and 20 of 20). The spare gates, distances and rerouted nets of this
run's layout stage are those listed above.

``make checks-c`` passed 4 of 4::

    PASS check-scan-pdcr_top
    PASS check-flat-timing           flat func slow setup 17.5 ps, func fast hold 12.0 ps
    PASS check-clock-tree            insertion 430.7 ps, spread 91.0 ps over 14572 sinks
    PASS check-frozen-grid-pdcr_top_c
         VDD special wiring: 21891 shapes the same (DRCFILL 4235, FOLLOWPIN 3912, STRIPE 13744; 14936 vias)
         VSS special wiring: 21351 shapes the same (DRCFILL 4093, FOLLOWPIN 3915, STRIPE 13343; 14534 vias)
         blocks: 6 in the same places (fakeram_256x64 2, pdcr_slice 4)

The picture ``doc/images/pdcr_top_c_metal.png`` (``make
doc/images/pdcr_top_c_metal.png``) shows the eight spare gates, the four
flops and the rewired nets over the placed cells.

Equivalence
-----------

``make equiv-c`` runs stepping B's two proofs for the top: the patched
synthesis against stepping C's RTL, with hints from stepping A's synthesis
run again with the patched endpoints' logic grafted in, and the final
netlist against the patched synthesis register by register.

At d577fe5 the first proof ended inconclusive, with the budget of 3,600 s
spent and 516 compare points undecided, among them the products of the tap
gradients. The cause was the hints' register table. It came from the
synthesis of stepping C's RTL, which names a flop after its reset value
(``acq_len[11]$_SDFFE_PP0P_``), while the metal change keeps each flop of
stepping B under its old name (``$_SDFFE_PP1P_``). For the four changed
registers the table named cells that the netlist lacks, so the
equivalence tool gave up the hints and was left with the products
unguided. Stepping B changes no reset value, which is why its proof was
not affected.

From commit 8560981 the register table takes each flop's name from the
first synthesis wherever both keep the register. A hint cannot make a
proof pass, since the tool proves every point itself. On the netlists of
the release run, both proofs ended EQUIVALENT in 57 s, with the names of
the four changed flops taken from the first synthesis. The first proof
leaves the registers free (not paired one to one); the second pairs them
register by register with the scan enable held at 0.

The control unit's reset is synchronous, so each new reset value lies in
the D logic that the first proof compares, even with registers free.
Stepping B's first proof keeps its hints, with no flop renamed, and stays
EQUIVALENT. Two damaged copies of stepping C's
patched netlist were run at de55b2e, one with a NAND2 in place of the NOR2
of ``window_half[2]`` and one with the inverter of ``acq_len[12]``
bypassed. Each failed the target (exit 2 after about 560 s) and the tool
named the changed gate as the likely cause (``eco_cell_53``, the NAND2).
It ended with no proof rather than a counterexample, since this proof
names no reset and found no trace to a port.
