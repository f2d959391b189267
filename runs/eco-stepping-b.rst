Stepping B on stepping A's routed levels (slice-eco-1, top-eco-1)
=================================================================

Stepping B is made by a patch of each level's routed database of stepping
A, slice-route-14 for the slice and top-route-11 for the top, so that
floorplan, macros, power grid, clock tree and the placement of every
unchanged cell stay as they were signed off. The slice is patched first,
and its final views (abstract and one Liberty view a corner) take the
place of stepping A's under the top's four slices. ``make eco-slice
eco-top`` builds both under ``build/stepping_b``.

Finding the patch
-----------------

No tool computes a functional patch, so the layout stage
(flow/eco_layout.tcl) compares the routed database with the netlist that
synthesis makes of the patched RTL. Both are simulated over the same 2,048
random states of every register, input port and macro output, and each
register input, clock gate enable, block or macro input and output port
is compared by the words it takes. Names of registers match between the
two, names of gates and nets do not. Every endpoint whose word differs,
and every one that only the new netlist has, gets the new netlist's logic:
a net that the database already computes with that word, or its inverse
through an inverter, is reused, and the netlist's own cell is built
otherwise, with its inputs in turn. Words that toggle in fewer than 1 in 64
states are not trusted for reuse. The pin that takes the new logic is
the input of any buffer chain in front of the endpoint, so hold buffers
stay. Logic that then drives nothing is removed.

.. list-table::
   :header-rows: 1

   * - level
     - endpoints changed
     - endpoints added
   * - slice
     - 17: ``u_derotator.rotate_cosine[7:0]``, ``rotate_sine[6:0]``,
       ``rotate_quadrant[1:0]``
     - ``pre_derot_q`` and its clock
   * - top
     - 6: ``u_taps.shift_cross[4:0]``, ``u_regs.u_link.core_rdata[8]``
     - ``u_regs.u_control.pre_derot`` and its clock, and
       ``cfg_pre_derot`` of the four slices

These are exactly the registers that the two changes name. ``rotate_sine[7]``
is unchanged, since no table entry has bit 7 set in its sine. Once patched,
each database is simulated again against the netlist, and the stage fails
unless every endpoint agrees::

    after the patch: 0 endpoints differ, 0 missing, 0 extra

New pin, registers, spares and placement
----------------------------------------

The slice's ``cfg_pre_derot`` takes the free place that the floorplan kept
between the control pins and the window sums: place 234 of 404 on the west
edge, at 41.875 um on M6, by the floorplan's own count and layer
alternation, with a ``BUFx4`` port buffer like every other port. The new
abstract differs from stepping A's in that pin alone.

A new register is a scan flop of its neighbour's kind on the clock leaf of
the nearest register behind the same clock gate, and enters that leaf's
scan chain between two flops that follow each other on it:

.. list-table::
   :header-rows: 1

   * - register
     - clock leaf (neighbour)
     - chain position
   * - ``pre_derot_q`` (slice)
     - ``clknet_leaf_12_clk`` (``u_window.update_first``)
     - chain 1, after ``u_control.output_first[5]``, now 816 flops
   * - ``u_regs.u_control.pre_derot`` (top)
     - ``clknet_0__05786_`` (``u_regs.u_control.trace_min[11]``)
     - after ``trace_min[11]``

New cells start at the mean place of what they drive and what drives them.
A cell of a spare's function takes the nearest unused spare within 10 um
instead: seven gates of the slice's cluster ``spare_10`` (two inverters,
two NAND2, two NOR2, one OAI21); no spare at the top lay near enough. With
the fill taken out, every other cell is locked while the new ones are
legalized, and unlocked again. At the top, the CTRL bit's net to the four
slices was 361 ps short of setup from one inverter; a repair of slew and
load that may touch only the nets that new cells drive added three
buffers to it. The fill is put back wherever no new cell stands, and only
the gaps around new cells are filled anew.

The wires of every net whose pins changed are destroyed, and the
incremental global route and one detailed route lay them again: no
violation at either level, in under a minute for the top.

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - top
   * - cells, stepping A
     - 18,082
     - 47,375
   * - cells, stepping B
     - 18,076
     - 47,407
   * - added (new cells and registers)
     - 96
     - 45 (3 of them repair buffers)
   * - removed
     - 102
     - 13
   * - spares used
     - 7
     - 0
   * - moved
     - 0
     - 0
   * - nets rerouted (sign-off)
     - 377
     - 273

Both stay far inside the plan's 2% (360 cells in a slice, 940 at the top).

Timing
------

Figures of the layout stage, extracted, both corners loaded together.

.. list-table::
   :header-rows: 1

   * - level
     - setup WNS, SS (ps), A / B
     - hold WNS, FF (ps), A / B
   * - slice
     - 16.3 / 23.6
     - 12.0 / 12.0
   * - top
     - 17.8 / 17.7
     - 12.8 / 12.8

The changed paths keep ample slack. In the slice the derotator's rotate
registers now see the phase select in front of the table look-up: setup at
SS fell from 184.2 to 42.4 ps at ``rotate_sine``, hold at FF is 44.5 ps or
more, and ``pre_derot_q`` has 203.3 ps of setup and 37.7 ps of hold. At the
top ``shift_cross`` has 432.1 ps of setup (544.3 before), ``core_rdata[8]``
200.3 ps (316.5), and the CTRL bit reaches the slices' pins with 290.1 ps of
setup and 121.5 ps of hold, against 352.1 and 63.1 ps on ``cfg_window``. No
repair of setup or hold was needed.

Equivalence
-----------

``make equiv-final-b-pdcr_slice`` proves the slice's final netlist, scan
chains stitched and held by ``scan_en`` = 0, equal to the patched RTL::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace

The same check on a copy of that netlist with the inputs of two
``rotate_cosine`` registers swapped ends NOT-EQUIVALENT (exit 1), and the
layout stage's own comparison stops on the same swap made in the database.

The top has not been proved. Its check needs the slices as black boxes and
both clocks, as the check of its synthesized netlist has, and in addition
the scan enable held and the scan outputs left out, which that check does
not do yet. A trial by hand with all four settled ran out of its 1,800 s
budget with no relation found between the registers, with and without the
hints of stepping A's synthesis. The top therefore rests on the layout
stage's comparison of all 11,050 endpoints and on sign-off's ``equiv``
below, which compares the final netlist with stepping B's synthesized one.

Sign-off checks
---------------

``signoff run --only`` on stepping B's configurations
(``signoff/pdcr_slice_b.toml``, ``signoff/pdcr_top_b.toml``), each run in a
folder of its own:

.. list-table::
   :header-rows: 1

   * - level
     - passed
     - figures
   * - slice
     - frozen, lock, size, structure, equiv, grid, placement, routing,
       macros, parasitics, electrical, corners, slack, clocks, sdc,
       constrained (antenna N/A)
     - setup 29.8 ps (SS), hold 11.8 ps (FF), as stepping A's sign-off;
       skew 13.7 ps; ``cells_added`` 96, ``cells_moved`` 0
   * - top
     - frozen
     - ``cells_added`` 45, ``cells_moved`` 0

``frozen`` keeps the outline, ports, pin shapes, the placement of every
start cell and the clock tree, with the new pin, the new registers and the
removed cells excepted by name (the list is the ``except`` line of each
level's ``6_eco.rpt``, and changes when stepping A's database does).

Open
----

- The top's equivalence with the patched RTL is not proved (above).
- The whole sign-off of both levels, with the bench, DRC, LVS, power and
  the ``levels`` check over the new slice's report, has not been run.
- The top's database keeps stepping A's slice abstract in a library of its
  own beside stepping B's; DEF and netlists name the new one.
- The power grid has no item in ``frozen``: its straps share M2 to M7 with
  the rerouted nets, so ``grid`` and ``ir`` judge it.
- Spares are taken only within 10 um of a new cell's place; the top used
  none.
