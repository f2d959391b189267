Stepping B on stepping A's routed levels (slice-eco-1, top-eco-1)
=================================================================

Stepping B is made by a patch of each level's final database of stepping
A, slice-route-15 for the slice and top-route-12 for the top (identical to
slice-route-14 and top-route-11), so that floorplan, macros, power grid,
clock tree and the placement of every unchanged cell stay as they were
signed off. The slice is patched first, and its final views (abstract and
one Liberty view a corner, each in a session of its own) take the place of
stepping A's under the top's four slices. ``make eco-slice eco-top`` builds
both under ``build/stepping_b`` in about four minutes.

Finding the patch
-----------------

No tool computes a functional patch, so the layout stage
(flow/eco_layout.tcl) compares the routed database with the netlist that
synthesis makes of the patched RTL. Names of registers match between the
two, names of gates and nets do not, so both are simulated over the same
2,048 random states of every register, input port and macro output, and
each register input, clock gate enable, block or macro input and output
port is compared by the words it takes. Every endpoint whose word differs,
and every one that only the new netlist has, gets the new netlist's logic:
a net of the database with the same word is reused, or one with the
inverse word through an inverter, and otherwise the netlist's own cell is
built, its inputs in turn. Words that toggle in fewer than 1 of 64 states
are not trusted for reuse. The new logic enters in front of any buffers
before the endpoint, so hold buffers stay. Logic that then drives nothing
is removed.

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

These are exactly the registers that the two changes reach.
``rotate_sine[7]`` is unchanged, since no table entry has bit 7 set in its
sine. Once patched, each database is simulated again against the netlist,
and the stage fails unless every endpoint agrees::

    after the patch: 0 endpoints differ, 0 missing, 0 extra

The same check stopped the stage when the inputs of two ``rotate_cosine``
registers were swapped in the database on purpose.

New pin, registers, spares and placement
----------------------------------------

The slice's ``cfg_pre_derot`` takes the free place that the floorplan kept
between the control pins and the window sums: place 234 of 404 on the west
edge, at 41.875 um on M6, by the floorplan's own count and layer
alternation, with a port buffer as every port has. The new abstract
differs from stepping A's in that pin alone.

A new register is a scan flop of its neighbour's kind on the clock leaf of
the nearest register behind the same clock gate, and enters that leaf's
scan chain between two flops that follow each other on it:

.. list-table::
   :header-rows: 1

   * - register
     - clock leaf (neighbour)
     - chain
   * - ``pre_derot_q`` (slice)
     - ``clknet_leaf_12_clk`` (``u_window.update_first``)
     - 1, after ``u_control.output_first[5]``, 816 flops
   * - ``u_regs.u_control.pre_derot`` (top)
     - ``clknet_0__05786_`` (``u_regs.u_control.trace_min[11]``)
     - 13, after ``trace_min[11]``, 1,591 flops

New cells start at the mean place of what drives them and what they drive.
A cell of a spare's function takes the nearest unused spare within 10 um
instead: seven gates of the slice's cluster ``spare_10`` (two inverters,
two NAND2, two NOR2, one OAI21); no spare at the top lay near enough. With
the fill taken out, every other cell is locked while the new ones are
legalized, and unlocked again. At the top the CTRL bit's net to the four
slices missed setup by 361 ps from a single inverter, so a repair of slew
and load runs on the nets that new cells drive, with every other cell and
net held do-not-touch; it added three buffers there. The fill is put back
wherever no new cell stands, and only the gaps around new cells are filled
anew.

The wires of every net whose pins changed are destroyed, and the
incremental global route and one detailed route lay them again, with no
violation at either level. The layout stage takes 20 s for the slice and
45 s for the top.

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
   * - added
     - 96
     - 45 (3 repair buffers)
   * - removed
     - 102
     - 13
   * - spares used
     - 7
     - 0
   * - moved
     - 0
     - 0
   * - nets rerouted
     - 377
     - 273

Both stay far inside the plan's 2% (360 cells in a slice, 940 at the top).

Timing
------

.. list-table::
   :header-rows: 1

   * - level, figure
     - stepping A
     - stepping B
   * - slice, setup WNS at SS, layout stage / sign-off (ps)
     - 16.3 / 29.8
     - 23.6 / 29.8
   * - slice, hold WNS at FF, layout stage / sign-off (ps)
     - 12.0 / 11.8
     - 12.0 / 11.8
   * - top, setup WNS at SS, layout stage / sign-off (ps)
     - 17.8 / 23.3
     - 17.7 / 23.4
   * - top, hold WNS at FF, layout stage / sign-off (ps)
     - 12.8 / 12.4
     - 12.8 / 12.4

The changed paths keep ample slack, so no repair of setup or hold follows
the route. In the slice the derotator's rotate registers now see the phase
select in front of the table look-up: setup at SS fell from 184.2 to
42.4 ps at ``rotate_sine``, hold at FF is 44.5 ps or more, and
``pre_derot_q`` has 203.3 ps of setup and 37.7 ps of hold. At the top
``shift_cross`` has 432.1 ps of setup (544.3 ps before) and
``core_rdata[8]`` 200.3 ps (316.5 ps), and the CTRL bit reaches the
slices' pins with 290.1 ps of setup and 121.5 ps of hold, against 352.1 and
63.1 ps on ``cfg_window``.

Equivalence
-----------

Sign-off compares the final netlist with the synthesized one. Against
stepping B's own synthesis the top's comparison left 632 of 4,892
registers undecided, the tap engine's gradient products among them,
since that synthesis differs in structure throughout from stepping A's,
which the layout carries. The same patch is therefore applied to stepping
A's synthesized netlist (flow/eco_netlist.tcl, 102 new cells in the slice
and 42 at the top), and that netlist is the synthesized netlist of
stepping B's sign-off. Its endpoints agree with stepping B's synthesis
over the same random states.

.. list-table::
   :header-rows: 1

   * - check
     - slice
     - top
   * - patched synthesized netlist against the patched RTL
       (``make equiv-synth-eco-b-*``)
     - EQUIVALENT
     - not decided: 751 points of the products open after 1,800 s
   * - final netlist against the patched RTL, scan held
       (``make equiv-final-b-*``)
     - EQUIVALENT
     - INCONCLUSIVE (exit 2) after 3,600 s: no relation found between the
       registers
   * - sign-off ``equiv``, final against patched synthesized netlist
     - pass
     - pass (4,892 registers, 146 outputs, 1,106 macro inputs)
   * - sign-off ``rtl``, final against the patched RTL
     - pass, 823 of 7,814 points by 20,000 random cycles
     - pass, 970 of 15,926 points by 20,000 random cycles

The slice's final check on a copy of its netlist with two ``rotate_cosine``
inputs swapped ends NOT-EQUIVALENT. The top's final check holds the slices
as black boxes, both clocks, the scan enable at 0 and the scan outputs left
out, with stepping A's synthesis stages as hints and an hour's budget; it
ended INCONCLUSIVE, with no relation found between the registers, and the
checker's diagnosis asks for the reset to be named. Stepping B's own
synthesis of the top is proved equal to the patched RTL
(``make equiv-synth-b-pdcr_top``), but the layout carries stepping A's
synthesis with the patch, whose proof leaves the multipliers open. The points that sign-off's ``rtl``
leaves to random cycles are products (the derotator's in the slice, the
seed engine's at the top); every changed and new register and the slices'
new pins are proved there.

Sign-off checks
---------------

One whole sign-off run at each level, the slice first, in the build folder
that the layout stages had filled, at commit 0bb3828::

    SIGNOFF PASS pdcr_slice_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pdcr_top_b: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - top
   * - setup at SS, hold at FF
     - 29.8 ps, 11.8 ps
     - 23.4 ps, 12.4 ps
   * - static IR drop
     - 0.76%
     - 0.76%
   * - clock skew of the level's registers
     - 13.7 ps
     - 43.3 ps
   * - ``cells_added``, ``cells_removed``, ``cells_moved``
     - 96, 102, 0
     - 45, 13, 0
   * - nets rerouted
     - 377
     - 273
   * - mutant survivors (bench of stepping B)
     - 4: those of stepping A, and ``u_phase_fifo.write_pointer[3]`` stuck
       at 0
     - 1: bit 4 of a product in ``u_taps.u_angle``, which stepping A's
       bench kills

The project's own checks on stepping B (``make checks-b``): scan shift
through every chain of both levels, flat timing (setup 17.7 ps at SS, hold
12.0 ps at FF, in both modes) and the clock tree (insertion 430.6 ps,
spread 91.0 ps over every sink without common-path credit) all pass.

``frozen`` keeps the outline, ports, pin shapes, the placement of every
start cell and the clock tree, with the new pin, the new registers and the
removed cells excepted by name. The list is the ``except`` line of each
level's ``6_eco.rpt`` and must follow it when stepping A's database
changes. The project's scan shift check (``make check-scan-b-pdcr_slice
check-scan-b-pdcr_top``) passes on every chain of both levels, the new
registers included.

Open
----

- The top's final netlist is proved equal to the patched RTL by two
  proofs of the equivalence tool, not by one: the patched RTL against the
  patched synthesis (mode replace, with hints from stepping A's synthesis
  with the patched logic grafted in) and that netlist against the final
  one, register by register with the scan enable at 0 (``make
  equiv-final-b-pdcr_top``, 2 min 41 s, both EQUIVALENT). The glitch rule
  is off for the top's two clocks. With one patch cell changed from NOR2
  to OR2 in a copy of the patched synthesis, the second proof ended NOT
  EQUIVALENT and named the cell, and the first ended with no answer
  (exit 2), which fails the target too.
- The two sign-off runs above ran in a filled build folder. Release 1.0
  (runs/release-1.0.rst) then built both levels again from an empty one
  and signed them off under the release bars (slice-eco-2, top-eco-2),
  with the same final DEFs.
- Each change alone has its own configurations and runs
  (runs/eco-changes.rst); the ECO 1 top has no SIGNOFF PASS there.
- The two mutants that stepping B's first nine runs left alive are killed
  by the runs ``b_valid_gaps`` and ``b_angle_threshold``, added after the
  release and checked by ``--only mutants`` runs only.
- The top's database keeps stepping A's slice abstract in a library of its
  own beside stepping B's, since a library takes its file's name; DEF and
  netlists name the new one.
- The power grid has no item in ``frozen``: its straps share M2 to M7 with
  the rerouted nets, so ``grid`` and ``ir`` judge it.
- Spares are taken only within 10 um of a new cell's place; the top used
  none.
