Top clock tree, routing and timing
==================================

The top was taken from synthesis to GDS over the routed slice of
slice-route-8. It now reads the slice's final views (LEF, and one Liberty
view a corner written in a session of its own), whose clock pin carries the
slice's own insertion as a clock tree path, 204 to 246 ps at SS. The tree
builder counts that insertion, so the top's registers are balanced to the
slices' registers and not to their clock pins. Placement, clock tree,
routing and finishing use the slice's stage scripts, and the GDS is merged
with the slice's own.

Slice views and the clock tree
------------------------------

Balanced to views written from the placed slice, which carry no tree, the
top's registers were clocked about 200 ps before the slices' registers, and
the flat skew was 207.5 ps. Over the final views the first tree placed the
top's registers at 384 ps at SS, within 11 ps of each other. The flat check
now reads::

    PASS  flat func slow clk insertion 439.0 ps at u_slice2/u_control.write_address[3]$_DFFE_PP_/CLK, at most 595 ps
    PASS  flat func slow clk skew 72.7 ps, at most 100 ps

The insertion is below the plan's 520 ps, since the trunk to the slices'
clock pins came to about 200 ps against its budget of 280 ps.

The first tree also showed that the step which hangs the SRAMs on the
register tree had taken the slices for SRAMs, and had clocked the capture
SRAM ``u_cap_y`` from a ``reg_clk`` leaf, outside its clock gate. Only the
SRAMs are hung now, each on leaves below its own clock net, and the slices
stay sinks of the tree.

Scan chain 15 and the SLVT share
--------------------------------

With the tree built, the first repair at the tree raised SLVT from 29% to
42% of the cells and still missed by 3 ps. The worst path ran from
``scan_in[15]`` to the first register of the ``reg_clk`` chain, timed
against ``clk``: its input budget counted from the core tree's mean arrival
of 384 ps, which left the path 33 ps. Chain 15 is now timed against
``reg_clk``, as the specification's port table gives it. The repair at the
tree also sizes cells within their threshold voltage, and routing repair may
swap them again, which holds SLVT at 28.5% once routed.

Channels
--------

The placer filled the channels between the slices, the only way between the
spine and the east strip below M7. Detailed routing then stopped at 43
violations, all at the channels' mouths (x = 52 to 55 um), and extraction
refused the layout::

    [WARNING DRT-9976] 1 start(s) in a row left 43 violations or more, and the router rests.
    [ERROR RCX-0577] 18 faults of the layout; no parasitics are kept.

Soft placement blockages over the channels keep global placement out of
them, while taps and repair buffers may still stand there. Detailed routing
then ended with no violation in under a minute, against 18 minutes before.

Reset removal in shift mode
---------------------------

The flow repairs hold in func mode, where the resets' hold is a false path.
In shift mode ``rst_n`` runs straight to the reset synchronizer, whose
registers were clocked 58 ps after the tree's mean, and sign-off failed::

    fail removal/shift/SS: -0.045576 ns (at least 0), rst_n to u_core_reset.stage1$_DFF_PN0_/RESETN

The clock tree stage of the top now reads the constraints a second time in
shift mode and repairs hold there. A margin of 10 ps added 23 buffers, and
routing took 11 ps of it (flat shift hold -1.2 ps at FF on ``rst_n`` to
``core_rst_n``). A margin of 20 ps added 2,093 buffers, most of them on
the scan chains, and the flat check passes in both modes.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup WNS, SS (ps)
     - hold WNS, FF (ps)
     - SLVT (%)
     - cells
     - flat check
   * - top-cts-1
     - first tree over the final views
     - -3.0
     - 10.1
     - 42.4
     - 51,311
     - not run
   * - top-route-1
     - chain 15 on ``reg_clk``, VT kept at the tree
     - 8.9 at global route
     - 17.0 at global route
     - 29.8
     - 63,638
     - not run, 43 routing violations
   * - top-route-2
     - soft blockages in the channels
     - 28.4
     - 13.9
     - 28.7
     - 63,991
     - shift hold -56.5 ps
   * - top-route-3
     - hold repair in shift mode, 10 ps
     - 33.7
     - 14.6
     - 28.7
     - 63,946
     - shift hold -1.2 ps
   * - top-route-4
     - hold repair in shift mode, 20 ps
     - 28.0
     - 15.9
     - 28.5
     - 64,593
     - all pass

The flat check of top-route-4, with both levels' netlists and parasitics,
gives a setup slack of 14.9 ps at SS and a hold slack of 8.8 ps at FF in func
mode, and 6.6 ps of hold at FF in shift mode. The top's own registers have a
mean insertion of 393.1 ps at SS with 34.5 ps of skew, over the plan's 25 ps
(19.1 ps after the tree, before routing). The four-state reset check on the
routed netlists of both levels passes, with no unknown ``scan_out`` bit.
Figures of paths through the capture SRAMs rest on their typical-only view,
so they are estimates.

Sign-off
--------

``signoff run signoff/pdcr_top.toml --only slack,electrical,clocks`` on
top-route-4 passed all three checks (20 minutes): setup slack 34.3 ps at
SS, hold slack 8.2 ps at FF in shift mode (15.8 ps in func mode), clock
latency 400 ps and skew 33.4 ps at SS, clock slew 28.9 ps. On top-route-2 the
same run had failed only ``removal/shift`` (-45.6 ps at SS).

The full run on top-route-4 (``--out build/signoff/top-full``, 65 minutes)
passed 28 checks and failed ``structure`` alone. Among those passed are
slack, clocks, electrical, sdc, constrained, exceptions, equivalence, rtl,
crossings, bench, coverage, mutants, gate simulation, placement, macros,
grid, routing, drc, lvs, power, ir, levels and goals, and its figures are
recorded in ``runs/signoff.csv``. Power is 57.1 mW, and the static drop is
0.73% on VDD and 0.80% on VSS against the top's 2.0%, with each slice at the
9.84 mW of its own run and each capture SRAM at 3 mW. ``structure`` failed on the unused write data
bits::

    fail unread_input: 14 unread inputs not listed under [[allow]] what = "unread_input": reg_wdata[18], ...

These bits are now listed with their reason, and ``--only structure`` passes.
The DRC deck ran on 113 of the die's 561 windows, and the capture SRAMs
have no layout in the GDS, so DRC there rests on their LEF pins.

The whole run was then repeated on the same layout at commit 07ae105, with
the unread bits listed, and gave::

    SIGNOFF PASS pdcr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The layout of top-route-4 has since been replaced by that of top-route-10
(runs/block-cell-count.rst).
