Block cell count: hold buffers, crosstalk buffers and scan flop sizes
======================================================================

The routed block of slice-route-8 and top-route-4 had 146,009 cells against
about 116,000 in the specification (4 x 20,354 in the slices, 64,593 in the
top), although it had about 119,000 at placement. This record follows the
cells that the clock tree and routing stages added, and the changes that
took the block to 118,702 cells (slice-route-13 and top-route-9). Each
change had a cause read from the layout or the reports; none changed the
RTL, the floorplan or the limits.

Where the cells came from
-------------------------

flow/hold_sinks.tcl follows each hold buffer (named ``hold*`` by the
repair) to the pin that it pads. It found 2,631 in each routed slice of
slice-route-8:

.. list-table::
   :header-rows: 1

   * - padded pin, driven from
     - buffers
   * - ``SI`` of a scan flop, from the previous flop's ``QN``
     - 1,070
   * - ``D`` of ``taps_q`` and ``samples_q``, from a data input's port buffer
     - about 830
   * - ``D``, from an inverter or a gate behind a flop
     - about 500
   * - SRAM data and address pins
     - about 100

At the top of top-route-4 the repairs reported 6,437 hold buffers (2,593
after the tree, 2,093 in the shift-mode repair, 1,751 on the global routes), and the
global-route repair also added 6,214 buffers on 6,069 nets "into or over
blocks that need sharper edges": the router's buffering against switching
neighbours, which no limit of the specification or of sign-off asks for.

Causes and changes
------------------

Slice inputs. The slice counted its data inputs as arriving right at its mean
clock arrival (a minimum input delay of 0 ps), while its input registers
were clocked about 25 ps after that mean. The flat timing of top-route-4
showed those paths with 76 to 157 ps of hold slack at FF, since the top's
registers reach the slices through the spine's long tap and sample
distribution. The slice now counts on 40 ps (plan, Partition budgets), and
the flat check holds the top to it.

Scan links. A link from one flop's ``QN`` to the next ``SI`` has no logic,
so its hold slack is the flop's clock-to-output less the hold time and the
uncertainty, 14 to 18 ps on global routes, less the skew between the two
flops. The global-route repair padded every end below 15 ps to 17 ps, and
so put a buffer on most links. Its floor is now 11 ps with 13 ps in hand;
detailed routing took about 5 ps from the estimate (slice hold at sign-off
+10.7 ps with the lower floor, against +11.4 ps before). After the tree
the chains are stitched again so that flops under one clock net follow each
other: in the slice of slice-route-13, 165 of 2,441 links now join two clock
nets, against 931 in slice-route-8 (329 of 4,882 at the top; 257 and 280 in
slice-route-14 and top-route-10).

Shift mode at the top. The repair in shift mode kept 20 ps in hand on every
path, since the reset pins had lost 11 ps of a first 10 ps in routing. It
now keeps 10 ps, as in func mode, and the reset pins get their extra 10 ps
from a lower minimum input delay read in that repair alone.

Delay cells. Hold repair may now use the kit's ``HB1xp67`` to ``HB4xp67``,
which the layout barred with the other weak cells. On the slice's tree of
slice-route-8, a trial repair to 40 ps in hand added 2,825 cells with them
and 4,086 without.

Crosstalk buffering. The router's own setting that buffers nets over and
into hardened blocks against switching neighbours is off at every stage
(tools/layout_hooks.tcl); in a trial on the tree of top-route-5 the
global-route repair then added 2 buffers in place of 6,180.

The top's tree on global routes. The top's registers were within 13 ps of
each other at the tree and 50 ps apart on the global routes, where a branch
behind a ``BUFx4`` trunk buffer came 30 to 35 ps late. The tree is now
evened out on the global routes before the hold repair (33 ps in the trial,
27.9 ps in top-route-9).

Setup repair on global routes. In top-route-7 the repair on the global
routes, called for hold, also repaired setup, and sized every cell for slack
and area: 24,249 cells, 16,461 of them to another threshold voltage, which
raised the top's SLVT share to 36.2%, over the 32% limit. Setup is now
repaired there only where a corner misses it, and on the failing paths'
cells alone.

Scan flop sizes. ``SDF*`` stood among the cells that the layout may not use,
so no scan flop could be sized up. In top-route-8 the tap engine's
sample-error registers, each feeding eight multipliers, took 117 ps from
their clock as ``SDFHx1`` with 9 fF of load; the top missed setup by 41.9 ps
after the tree and by 23.9 ps after the global-route repair, and the stage
stopped before detailed routing. The rising-edge scan flops may now be
resized.

Spare gates (about 1% of each level, plan, Spare gates) came in with the
first of these runs and are counted in every figure below.

Runs
----

All on commits of this series, each a full ``make`` of the stages that its
change touched, with 4 threads. Slacks are the flow's own final report at
SS (setup) and FF (hold), in func mode.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - change
     - cells
     - hold buffers
     - setup, hold (ps)
     - SLVT
   * - slice-route-8
     - 6832bf0
     - before this series
     - 20,354
     - 2,631
     - 4.9, 11.9
     - 14.9%
   * - slice-route-9
     - 598f295
     - spare gates, delay cells, 40 ps on data inputs
     - 19,540
     - 1,665
     - -7.4, 10.7 (routed)
     - 15.1%
   * - slice-route-10
     - f17dfa2
     - global-route hold floor 11 ps
     - 19,010
     - 1,135
     - -8.1, 10.7
     - 15.5%
   * - slice-route-11
     - 2e12a75
     - chains stitched by clock net, tree evened on global routes
     - 18,394
     - 526
     - -4.7, 12.2
     - 17.3%
   * - slice-route-12
     - a3a1300
     - setup repair on global routes only where missed
     - 18,399
     - 296 on global routes; the tree's log was not kept
     - -5.2, 12.4
     - 16.7%
   * - slice-route-13
     - 1650af3
     - scan flops may be resized
     - 17,867
     - 288
     - 28.1, 12.4
     - 14.7%
   * - top-route-4
     - 558abfd
     - before this series
     - 64,593
     - 6,437
     - 28.0, 15.9
     - 28.5%
   * - top-route-5
     - f17dfa2
     - over slice-route-10; spare gates; shift-mode margin on the reset pins
     - 61,223
     - 4,436
     - 17.7, 8.9
     - 25.3%
   * - top-route-6
     - trial
     - on the tree of top-route-5: crosstalk buffering off, tree evened
     - 55,109
     - 1,850
     - 25.8, 6.4 (routed)
     - not counted
   * - top-route-7
     - 2e12a75
     - over slice-route-11
     - 49,991
     - 2,547
     - 28.9, 5.7
     - 36.2%
   * - top-route-8
     - a3a1300
     - over slice-route-12
     - stopped
     - 
     - -23.9 at global route
     - 
   * - top-route-9
     - 1650af3
     - over slice-route-13
     - 47,234
     - 2,064
     - 20.6, 5.3
     - 18.2%

Hold buffers are those that the repairs reported inserting, at the tree
and on the global routes, except for slice-route-8, whose count is of the
``hold*`` cells in its final layout. The block of slice-route-13 and
top-route-9 has 118,702 cells, 2.3% over about 116,000 (``make
check-cells``), and 16.1% SLVT cells.

Checks on slice-route-13 and top-route-9
----------------------------------------

``make checks`` at commit 799d660 passes all ten of the project's own checks:
flat timing with setup +20.6 ps at SS and hold +5.8 ps at FF in both modes,
flat insertion 411.8 ps and skew 74.1 ps at SS, cells and SLVT as above, the
scan shift through every chain of both levels, the four-state reset check
on the RTL and the routed netlists, and the floorplan checks of both levels.
The flat check's count of drivers without parasitics had failed first
(1.54% of a slice's cells), on the spare gates' outputs, which stand on no
net; it now counts connected drivers only, and still fails on a slice's
parasitics from an older layout (2.94%).

Sign-off of the final layout
----------------------------

The first full sign-off of slice-route-13 failed two checks, and a trial of
the top's checks on top-route-10 failed two more; each was mended at its
cause and both levels were built again:

- electrical, slice: the setup repair after the tree had taken out the
  buffer at ``samp_valid``. Port buffers are now marked do-not-touch.
- sdc, slice: the data inputs' minimum delay of 40 ps (the hold budget
  above) stood against a budget of 0 in the slice's sign-off
  configuration. The configuration now states the plan's budget for these
  ports in both modes.
- structure and equiv, top: the net between the logic and an output port's
  buffer kept the port's name, and the routed netlist read it as the port
  itself, driven from both sides of the buffer, once hold buffers stood in
  front of nine ``scan_out`` buffers. That net is now renamed.
- CI's equivalence of the placed slice stopped on an SLVT scan flop, which
  the check's libraries lacked; it now reads the flops of every flavour.

One ``make signoff SIGNOFF_RECORD=--record`` at commit c90e988 then gave
SIGNOFF PASS at both levels, on slice-route-14 (18,082 cells, 500 hold
buffers) and top-route-10 (46,991 cells, 2,680 hold buffers), and passed all
ten of the project's own checks::

    SIGNOFF PASS pdcr_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS pdcr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  block 119319 placed cells (4 x 18082 in the slices, 46991 in the top), +2.9% from about 116000, within 10%
    PASS  block SLVT 20614 of 119319 cells, 17.3%, at most 32%
    PASS  flat func slow setup slack 14.8 ps, TNS 0.0 ps
    PASS  flat func fast hold slack 3.3 ps
    PASS  flat shift fast hold slack 3.3 ps
    PASS  flat func slow clk insertion 430.5 ps at u_slice1/u_test_x.g_phase[3].error_q[6]$_DFF_P_/CLK, at most 595 ps (earliest sink 328.1 ps, 14567 sinks)
    PASS  flat func slow clk skew 90.4 ps, at most 100 ps
    10 passed, 0 failed

Sign-off figures: slice setup +29.8 ps and hold +11.8 ps, IR drop 0.80%;
top setup +22.9 ps and hold +5.7 ps, IR drop 0.76%. The block's cell count
meets the specification's about 116,000 within 2.9%, and the ``block_cells``
row has left ``signoff/pending``.

