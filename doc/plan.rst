PDCR implementation plan
========================

The PDCR block equalizes and phase-corrects one digital subcarrier of a
self-coherent dual-polarization 16QAM receiver. It takes four symbols per
cycle at 1.125 GHz (4.5 GBd), separates the polarizations with a 2x2
butterfly FIR of two half-symbol taps per filter, and removes the carrier
phase with a test-phase search that serves both polarizations. The taps adapt
by the constant-modulus rule in its differential-phase form during
acquisition, as given in "Equalização Dinâmica via CMA e DPC-CMA com
Adaptação de Ganho", section IV (equations 5 and 6), and by a
radius-directed rule in tracking. An initial rotation from a Stokes-space
estimate starts the taps near the answer, which avoids the singular
solutions described in "Técnicas para Redução de Singularidades em
Receptores Ópticos DP-QPSK", section 3.4. What is seen at the ports and
registers is specified in the interface specification (doc/interface.rst).

The block is built in ASAP7 as two levels. The partition ``pdcr_slice``
processes one symbol per cycle in both polarizations and is placed four
times. The top ``pdcr_top`` holds the four slices and the shared units.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - SRAM macros
   * - partition
     - ``pdcr_slice``
     - ``u_slice0`` to ``u_slice3``
     - ``u_hist_x``, ``u_hist_y`` (``fakeregfile_64x64``)
   * - top
     - ``pdcr_top``
     - one
     - ``u_stokes/u_cap_x``, ``u_stokes/u_cap_y`` (``fakeram_256x64``)

Units
-----

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - function
   * - ``u_io``
     - ``pdcr_io``
     - registers beside every top port
   * - ``u_taps``
     - ``pdcr_tap_engine``
     - eight complex 18-bit tap accumulators, error, gradient with the
       differential-phase term, rounded step shift inside the one-cycle
       accumulate, broadcast of 10-bit taps to all slices
   * - ``u_phase``
     - ``pdcr_phase_combiner``
     - four-slice sums of the window sums, smallest test phase, unwrap into
       a quadrant count, broadcast of the decided phase
   * - ``u_stokes``
     - ``pdcr_stokes_seed``
     - capture of 1,024 symbols in two SRAMs, Stokes covariance, power
       iteration on tr(C) I - C, CORDIC, initial rotation or identity
   * - ``u_regs``
     - ``pdcr_regs``
     - request and acknowledge port on ``reg_clk``, control and status
       registers and the state machine in the ``clk`` domain
   * - ``u_slice0`` to ``u_slice3``
     - ``pdcr_slice``
     - FIR, test-phase array, history SRAMs, running window sums, phase
       queue, derotator

Loops and latency budgets
-------------------------

.. list-table::
   :header-rows: 1

   * - loop
     - budget
     - built (cycles)
   * - adaptation: tap register, equalizer, error, gradient, tap register
     - 15 or fewer
     - 13: tap out register 1, slice input 2, FIR 3 to 5, slice output 6,
       top input 7, error 8 to 10, gradient 11 and 12, shift and
       accumulate 13
   * - window sums to the decided phase at the slice
     - 10 or fewer
     - 9: slice output 1, top input 2, four-slice sum 3 and 4, smallest
       phase 5 and 6, unwrap 7, top output 8, slice input 9
   * - tap accumulate
     - one cycle
     - ``h = sat18(h - ((g >>> k) + rnd))``
   * - running window sum
     - one cycle
     - ``S = S + new - old``

Every signal that crosses a slice edge is registered on both sides.

Sizing
------

The number of test phases ``TEST_PHASES`` sets the size of the slice. It may
be 8 to 12 and is fixed from the first synthesis count to bring the block
nearest 116,000 placed cells. The count and the choice are recorded in the
runs (runs/synthesis-count.rst). ``TEST_PHASES`` is 12.

The split between the levels differs from the first estimate of 25,000 cells
in each slice and 16,000 in the top. A slice synthesizes to about 16,600
cells at 12 phases and the top to about 40,000 of its own. The top is the
larger because its tap engine holds eight complex 20 x 8 bit gradient
products and sixteen differential-phase products (about 27,000 cells) and
its seed engine about 8,400. The block as a whole stays near 116,000 placed
cells. The limit of 2% of a level's cells for each later change is about 330
cells in a slice and about 800 in the top, which both planned changes fit.
The slice's 46% utilization is set at the floorplan from the synthesized cell
area with scan flops, and the placed figure, with tap cells and buffers, is
reported beside it.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - name
     - kind
     - value
   * - ``clk``
     - core clock
     - 888.8 ps in ``func``, 10 ns in ``shift``
   * - ``reg_clk``
     - register port clock
     - 10 ns, asynchronous to ``clk``
   * - ``func``
     - mode
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - mode
     - ``scan_en`` = 1, ``test_mode`` = 1

Capture (``test_mode`` = 1, ``scan_en`` = 0) has no timing mode of its own.
It runs at the shift clock of 10 ns over logic that ``func`` times at
888.8 ps, and the only paths that it adds are those from each reset pin
through its test multiplexer to the first register of its reset
distribution, one short path in each domain. In stepping E the register
port's reset comes straight from its test multiplexer, and ``rst_n`` also
reaches the two flops behind the port's own synchronizer of the core reset
(Stepping E).

Each reset is asserted asynchronously, released through a two-flop
synchronizer in its own clock and then distributed as a registered
synchronous reset. In stepping E that register of the register port's reset
is a third stage of its synchronizer, asserted with the pin (Stepping E). Register data crosses between the clocks through a four-phase
level handshake with two-flop synchronizers, with address and data held
stable while the request is open. A toggle handshake repeats a transfer after
a reset of one side, so it was not used. Scan is mux-D with sixteen chains: three in each
slice, three in the top's ``clk`` domain and one in ``reg_clk``. Clock gates
are ``ICG`` cells whose test enable comes from ``scan_en``.

Partition budgets
-----------------

Every functional slice port except ``clk`` is registered on both sides of
the slice edge (the scan ports and ``test_mode`` are not), so each path across it runs from a register of one level to a register
of the other within one period of ``clk`` (T = 888.8 ps). The period is split
at 0.6 T outside the slice and 0.4 T inside it, in both directions, and the
split is written into the slice's constraints as port delays against the
slice's mean clock arrival. The top's synthesis takes the same split for a
slice that has no timing views yet.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - delay outside the slice (func)
     - left inside the slice
   * - ``rst_n``, ``samp_*``, ``tap_*``, ``phase_*``, ``cr_start``, ``cfg_*``
     - in
     - 0.6 T = 533 ps
     - 355 ps less 27 ps of uncertainty
   * - ``eq_*``, ``wsum_*``, ``sym_*``
     - out
     - 0.6 T = 533 ps
     - 355 ps less 27 ps of uncertainty
   * - ``scan_en``, ``scan_in``, ``test_mode``
     - in
     - 0.5 T, as at the top's ports
     - 0.5 T
   * - ``scan_out``
     - out
     - 0.8 T = 711 ps
     - 178 ps less 27 ps of uncertainty
   * - every port (shift)
     - in and out
     - 5 ns of the 10 ns shift clock
     - 5 ns

The outside share is the larger because the top's wires are the longer. An
input starts at a top register in the spine, whose clock-to-output delay is
about 50 ps at the slow corner, and crosses the spine and a channel to the
slice's west edge. The broadcast taps travel farthest, from the middle of the
spine to slice 0 or slice 3, about one and a half slice heights plus the
spine. Of the 533 ps, up to 100 ps go to the skew between the top's register
and the slice's mean arrival, which leaves (533 - 100) / 1.05 - 50, about
362 ps at nominal delay after the 5% derate, for that wire and its
repeaters. Inside the slice, an input needs only a pin buffer, the wire to
its register and about 16 ps of setup, so the 328 ps left there (312 ps at
nominal delay) let the placer move input registers toward their logic. The outputs mirror this: the
slice's output register and the wire to its pin stay within 0.4 T, and the
top's wire to its capturing register (the tap engine and phase combiner in
the spine, the output registers in the east strip) takes the rest.

The chains of the slices leave the block through the top's ``scan_out``
ports on the south edge with no register on the way, and the specification
gives those ports half the period outside the top. In the functional mode the
last flop of a chain also drives ``scan_out``, so that path is timed at the
full clock. The slice therefore gets 0.2 T from its clock to its
``scan_out`` pins, which holds the end of each chain near the west edge, and
the top keeps T - 27 - 0.5 T - 0.2 T, about 240 ps, for the wire from a
slice pin to the south edge. In the first placement of the top, with the
slice's chains ending anywhere in the slice, the path from slice 3 took
201 ps inside the slice and 220 ps of repeated wire, and missed by 4 ps.

Crossings between ``clk`` and ``reg_clk``, and both reset inputs, are bounded
to one period of ``clk`` (888.8 ps in ``func``, 10 ns in ``shift``) with no
hold check.

The hold budget gives the slice's data inputs 40 ps: the top's registers
reach them through the spine's tap and sample distribution, which the flat
timing of the routed top measured at 60 to 110 ps after a slice's mean clock
arrival at FF (run top-route-4, hold slack +76 to +157 ps on the crossing
registers). At a budget of 0 ps the slice had padded those paths with about
830 hold buffers of its own. The scan and test inputs and every output keep
a budget of 0 ps. What the skew between the levels takes from these margins
is checked by flat timing of the whole block, not by either level alone.

Slice inputs are driven by a ``BUFx4_ASAP7_75t_R`` and slice outputs carry
4 fF, as at the top's ports. The timing views of the placed slice are
written without the driving cells, since those would add the driver's delay
to every arc.

Floorplan
---------

Both levels are floorplanned by scripts that find every macro, block and port
by name and compute every size from the netlist or from the placed slice, so
a new synthesis gives a new floorplan without edits (flow/floorplan_pdcr_slice.tcl
and flow/floorplan_pdcr_top.tcl, with their settings beside them).

Slice
~~~~~

The slice core is a rectangle near 1.4:1 whose area is the synthesized
standard-cell area, each flop counted as its scan twin, plus the two SRAMs
(2 x 8.36 x 28 um = 468.2 um2), over 0.46. At the planned 25,000 cells of
about 0.13 um2 this gives 106 x 76 um. The synthesis of the present RTL
(15,371 cells, 2,335.7 um2 with scan flops) gives a core of 91.4 x 66.7 um.

.. list-table::
   :header-rows: 1

   * - item
     - value
     - reason
   * - core edge inside the die
     - 2.16 um
     - a common multiple of the row height (0.27 um) and the M4 pitch
       (0.048 um), so the rows, the M4 tracks and the south SRAM's pins
       line up
   * - core height
     - the row count nearest 1.4:1 that puts the north SRAM's origin on
       an M4 track
     - the SRAM is 28 um tall, which is no multiple of the M4 pitch; the
       chosen count leaves it 2 nm below the core's north edge
   * - ``u_hist_x``, ``u_hist_y``
     - R0, flush with the south and north core edges, 20 um from the east
       core edge
     - their pins (all on the west edge, M4) face the test-phase array,
       and the derotator, phase queue and output registers sit in the strip
       to the east
   * - keep-out around each SRAM
     - 3.0 um east and west, 1.08 um north and south
     - room on M4 for about 270 pins on 28 um and for their buffers
   * - tap cells
     - every 25 um, end caps at every row end
     - the kit's limit is 30 um; row pieces under 14 um are dropped, since
       they would get no tap
   * - routing layers
     - M2 to M6, rails on M1
     - the slice's limit

The ports are placed in the order of the data flow, south to north on the
west edge, alternating between M4 and M6. A slot that would fall on an M6
strap takes M4. One place is left free between the control group and the
window sums for the control pin that the second stepping adds. The symbols
leave on the east edge between the two SRAMs, beside the output registers.

.. figure:: images/pdcr_slice_place.png
   :width: 480

   The placed slice: cell density from low (blue) to high (red), the two
   history SRAMs with their keep-outs, and the pins on the west and east
   edges.

.. list-table::
   :header-rows: 1

   * - edge, from south
     - ports
   * - west
     - ``samp_valid``, ``samp_data``
   * - west
     - ``tap_data``
   * - west
     - ``phase_valid``, ``phase_data``
   * - west
     - ``clk``, ``rst_n``, ``cr_start``, ``cfg_window``
   * - west
     - one free place
   * - west
     - ``wsum_valid``, ``wsum_data``
   * - west
     - ``eq_valid``, ``eq_data``
   * - west
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
   * - east
     - ``sym_valid``, ``sym_data``

Top
~~~

The four slices stand in one column in R0, ``u_slice0`` at the south, with
the spine of shared logic to their west and a strip for the symbol output
registers and port buffers to their east. The outline follows from the
placed slice (width w, height h, both with the slice's own margins) and from
the top's own cells:

- core height = 4 h + 3 channels, each 8 um rounded up so that the slice
  origins lie on a 0.192 um grid, a common multiple of the M4 and M6
  pitches, which puts every slice pin on a top track
- spine width = 40 um, or (A / 0.4 + S) / core height where that is wider,
  with A the top's own cell area (flops counted as their scan twins) and S
  the area of the capture SRAMs with their keep-outs
- core width = spine + w + 16 um (strip)

With the planned slice core of 106 x 76 um (110.3 x 80.3 um with its
margins) and the planned 16,000 cells of the top, the spine stays at 40 um
and the die is about 171 x 350 um. The present top RTL synthesizes to about
2.5 times those cells (near 40,000, or 5,700 um2 with scan flops), which
widens the spine to about 52 um and gives a die of about 168 x 313 um over
the present slice. At 40 um the spine's rows were 52% full, and the placer
spilled logic into the channels and the strip, as the run record "Top
placement: spine width and unit regions" shows. The channels stay between
8.0 and 8.2 um, under the limit of 12 um. The strip keeps 14.9 um of rows
beside the slices, enough for taps, and its clock, reset and scan nets come
in through the channels.

The two capture SRAMs of the seed engine are stacked at the south end of the
spine, in R0, ``u_cap_x`` flush with the core's south edge. They stand
15.66 um from the core's west edge, so their pins face a column of rows at
least 14 um wide that holds the seed engine's logic and their pin buffers.
Rows between them and the slice column are kept only where they are 14 um
wide or more. The shared units are placed by timing-driven placement, which
puts the tap engine and the phase combiner beside slices 1 and 2, where the
broadcast taps and the four window sums are shortest, and the seed engine and
the register port south of the middle of slice 1. Regions that held the
units' registers were tried and dropped, since the placer then kept the
units' logic, which has no module names after synthesis, out of them. The
floorplan check holds each unit's registers to its band.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - place
   * - west
     - ``samp_data`` slot s
     - beside ``u_slice``\ s
   * - west
     - ``clk``, ``rst_n``, ``samp_valid``
     - the channel between slices 1 and 2
   * - east
     - ``sym_data`` slot s
     - beside ``u_slice``\ s
   * - east
     - ``sym_valid``
     - the channel between slices 1 and 2
   * - south, under the spine
     - ``reg_*``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - on M5 and M7

West and east pins are on M4 and M6. The top routes on M2 to M7, and only M7
passes over the slices.

.. figure:: images/pdcr_top_place.png
   :width: 300

   The placed top: the four slices, the capture SRAMs at the south end of the
   spine, and the density of the top's own cells in the spine, the channels
   and the strip.

Power grid
----------

Every level has rails on M1, doubled on M2, along the cell rows. In the slice,
M5 straps (0.12 um wide, VDD and VSS 0.072 um apart) and M6 straps (0.288 um,
0.096 um apart) repeat every 10.8 um, which is 40 rows. Vias join M1 to M2,
M2 to M5 and M5 to M6. Over each SRAM a pair of M5 straps crosses its M4
supply rails and joins them to the M6 straps. The M6 straps are the slice's
supply pins.

The top has the same rails and M5 and M6 straps in the spine, the channels
and the strip, and M7 straps (0.544 um, 0.256 um apart, every 10.8 um) over
the whole die. Where an M7 strap crosses a slice's M6 strap a via array joins
them. Vias between M6 and M7 use a cut pitch of 0.34 by 0.08 um, since the
default arrays break the kit's V6 spacing. The capture SRAMs get M5 straps
as in the slice. The top's supply pins are its M7 straps.

The static drop limit of 3% per rail is shared as 1.0% inside a slice and
2.0% at the top, with 2.5 mW for each 64x64 and 3 mW for each 256x64 SRAM.
The drop counts each SRAM at exactly that power, in place of the power in
the kit's Liberty view, which sign-off reads from a copy without its power
groups written under ``build/`` by ``flow/macro_power_free.py``.
Both are judged by sign-off on the routed layouts. Before that, the placement
stage checks that every supply pin is on its net and that each net's shapes
are connected.

Clocking
--------

``clk`` enters the top at the middle of its west edge, in the channel between
slices 1 and 2, so the tree reaches the four slices, the spine and the strip
over paths of about equal length. The top's own registers are balanced to
the slices' registers, not to the slices' clock pins: their target is the
arrival at a slice's clock pin plus the slice's own insertion from its
timing views written after the slice's clock tree, at most 520 ps nominal.
The 25 ps of skew at the top is the tree builder's target, and the binding
limit is 100 ps flat at SS with OCV. The chip aligns the block's clock pin
to one insertion figure, so the limit holds for the spread of every ``clk``
sink of the flat block, registers and SRAM clock pins, early against late
with no common-path credit. The flat check (``make check-clock-tree``)
judges that spread, and beside it the skew between registers that exchange
data with their common path credited.

Detailed routing moves the top's registers away from the balance that the
tree builder reaches on estimated wires: in top-route-10 they were within
12 ps after the tree, within 30 ps once evened on the global routes, and
spread over 49 ps once routed, with the phase combiner's and the seed
engine's gated branches and slice 3's clock pin early. A stage after
routing therefore balances the top on its extracted wires against the flat
timing of the whole block. It finds every top clock buffer whose branch
arrives earlier than 80 ps before the block's latest sink, and puts one to
three ``BUFx2`` cells in front of the highest such buffer whose branch can
take the delay without passing the latest sink. A second round catches
branches that lay beside a delayed one, and hold is repaired on the
extracted wires where it comes within 6 ps. The top's own registers then
spread over 38 ps nominal at SS, not 25 ps: the seed engine's remaining
early branch would need less delay than the smallest buffer adds without
moving its latest register past the block's latest sink. The block's
spread is 90.8 ps.
Each slice takes ``clk`` on its west edge
with its control pins, at about 57% of its height. ``reg_clk`` enters on the
south edge beside the register port.

.. list-table::
   :header-rows: 1

   * - budget at SS, nominal
     - top
     - slice
   * - insertion delay, clock pin to registers
     - 280 ps to each slice's clock pin
     - 240 ps
   * - skew
     - 25 ps
     - 20 ps

Derated by 5% with about 25 ps of port driver, the insertion adds to 571 ps,
under the limit of 595 ps. No two registers have more than 500 ps of clock
path that they do not share, so the derates add at most 50 ps to the skew,
which keeps it under 100 ps. The SRAM clock pins hang on the register tree,
not on a tree of their own. Clock gates are ``ICGx1_ASAP7_75t_L`` cells
behind ``pdcr_clock_gate``, with their test enable on ``scan_en``. Placement
runs with ideal clocks, and the tree is built by the next stage.

Scan
----

Scan is mux-D with ``SDFH`` cells. After the floorplan every flop is swapped
for its scan twin (``DFFHQNx1`` to ``SDFHx1`` and so on) in place, keeping its
name and its D, CLK and QN nets, and its SE pin joins ``scan_en``. The four
flops of the two reset synchronizers have an asynchronous reset, which no
ASAP7 scan flop has, so they stay plain and stay off the chains. In scan test
``test_mode`` replaces the synchronized resets by their pins, which leaves
those flops out of every tested path.

After the first global placement the flops of each clock are ordered in
horizontal bands (2.7 um high in a slice, 5.4 um at the top), west to east
and back, and the order is cut into chains of equal length. Each chain runs
from ``scan_in[k]`` through SI and QN of its flops to ``scan_out[k]``, in
place of the tie that the RTL puts on ``scan_out``. The register with a
synchronous reset nearest the end of each chain is moved to its end, so that
``scan_out`` is known from the first cycles of reset, as it is in the RTL.
The slice's timing views are written with ``scan_en`` and ``test_mode``
free, so that they carry the arcs of ``scan_in`` and ``scan_out`` that the
top times in shift mode. ``SDFH`` has only a QN
output, so the data is inverted at every flop along a chain. A
synchronizer's second stage follows its first stage on the chain, so no chain
ends on a first stage.

.. list-table::
   :header-rows: 1

   * - ports
     - chain
     - clock
   * - ``scan_in[3s+k]``, ``scan_out[3s+k]``
     - chain k of ``u_slice``\ s, wired by the RTL
     - ``clk``
   * - ``scan_in[12]`` to ``[14]``
     - the top's own flops
     - ``clk``
   * - ``scan_in[15]``
     - the top's own flops
     - ``reg_clk``

Once the clock tree is built, each chain is stitched again so that the flops
under one clock net follow each other: the chain keeps its flops, its first
and last flop and its synchronizer pairs, and takes the clock nets in the
order in which it first reached them. Neighbours under different nets had
carried the tree's skew into a hold check with no logic in it, and hold
repair put a buffer on most such links (586 in a slice, about 1,100 at the
top). In the slice of slice-route-14, 257 of the 2,441 links join flops
under different nets, against 931 in slice-route-8; at the top 280 of 4,882.

The floorplan check (flow/check_floorplan.tcl) follows every chain from its
port through buffers and slices, and fails unless each chain reaches its
``scan_out`` on one clock and every scan flop is on exactly one chain. It
also holds the placed layout to the utilization, aspect ratio, keep-outs,
macro orientation and position, pin sides, routing layers and channel widths
above.

Spare gates
-----------

Each level carries spare gates for later metal changes, about 1% of its
cells: clusters of ten small LVT gates (two each of ``INVx1``, ``NAND2x1``
and ``NOR2x1``, and one each of ``AOI22x1``, ``OAI21x1``, ``XOR2x1`` and
``BUFx2``) whose inputs hang on a tie-low cell of their own. The clusters
stand on a grid over the level's free core, at least 4 um from any macro,
and are created after the first global placement, marked
do-not-touch so that repair neither removes nor resizes them, and legalized
with the other cells (flow/spares.tcl). Their names begin with ``spare_``.
There are no spare flops: a register that a later change needs is added on
an existing clock leaf and scan chain. The slice's 15 clusters form a grid.
At the top the grid search widens its columns around the slices until
enough points are free, and the number of rows then falls to one, so all
37 of the top's clusters stand in one row at y = 160.7 um, over the spine
and beside the output strip; most of the top's logic lies 40 to 160 um
from a spare. The placement is frozen with stepping A's layout, and the
grid search is left as it is for that reason.

Hold margins
------------

Hold is repaired at both corners with 10 ps in hand after the clock tree,
and again on the global routes where any corner comes within 11 ps, with
13 ps in hand, since detailed routing took about 5 ps from the global
routes' estimate. A scan link between two flops under one clock net has 14
to 18 ps of hold there, so these floors leave it unpadded. In shift mode the
top's reset pins, which reach the reset synchronizers directly, get 20 ps in
hand, since routing took 11 ps of the first 10 ps there. Hold repair may use
the kit's hold delay cells (``HB1xp67`` to ``HB4xp67``), which are barred
from every other step with the other weak cells.

RTL freeze
----------

The RTL is frozen as of commit ece1d78, its last change, from which both
levels were built, routed and signed off. After the freeze an RTL change
needs a reason from a report, a review or a failing test, written in its
commit and in a record under ``runs/``. The two functional changes after
netlist freeze are not RTL changes of this kind: each is a script on the
routed database, with its RTL change as a patch under ``eco/`` that the
build applies to a copy.

The outlines are frozen with the RTL. The limits of each level carry them as
goals on the die area: at most 7,200 um\ :sup:`2` for the slice (7,175.3
um\ :sup:`2` at 46% utilization) and at most 54,500 um\ :sup:`2` for the top
(54,427.6 um\ :sup:`2`). A change to the floorplan settings that moves
either outline is a change of the frozen design.


Stepping B
----------

Stepping B is stepping A with two functional changes made after netlist
freeze. Stepping A's RTL, scripts and routed databases stay as they are, so
that the build still gives stepping A exactly. Each change is a script that
starts from stepping A's routed database of a level, and its RTL change is a
patch under ``eco/`` that the build applies to a copy of the RTL. Floorplan,
macros, power grid and clock tree are frozen; each change adds or moves at
most 2% of a level's cells (about 360 in a slice and 940 at the top).

The first change halves the cross taps' step in tracking. The tap engine at
the top computes the cross taps' step code as ``STEP.TRK + 1`` in tracking
and keeps ``STEP.ACQ`` for both groups in acquisition. The cross code
register ``shift_cross`` and the shifter already take five-bit codes up to
16, so the change is a four-bit incrementer and a multiplexer in front of
one register, about 15 gates at the top and none in the slices.

The second change lets each slice output its symbols before derotation.
``CTRL`` bit 8 (``PRE_DEROT``) is a new register in the control unit at the
top, reset by ``rst_n``. It drives one new input pin of each slice,
``cfg_pre_derot``, placed in the free place between the control pins and the
window sums, and the slice registers it on arrival (``pre_derot_q``) like
``cfg_window``, so the signal is registered on both sides of the slice edge
and has a whole cycle across the channel. While ``pre_derot_q`` is set, the
derotator's phase input is forced to 0, whose table entry is cos 128 and sin
0, so the symbol passes the derotator unrotated and meets the same output
saturation. The symbol stream, its latency and ``sym_valid`` are the same
in both settings. A write takes effect at one symbol, seven cycles after the
core executes it at the top's ports, and every symbol is wholly in one form.
The change adds one flop to each slice and one to the top. In the layout
the slice's patch rebuilds the table look-up in front of the rotate
registers with the select inside it, 96 cells added and 102 removed, and
the top's patch for both changes adds 45 cells, three of them buffers on
the new net to the slices, and removes 13 (runs/eco-stepping-b.rst).

The new flops join existing clock leaves (the leaf of the nearest register
behind the same clock gate) and existing scan chains (between two
neighbouring flops of one chain on that leaf), and the scan shift check runs
over the new chains. No tool computes a functional patch, so the layout
stage simulates the routed database and the synthesized netlist of the
patched RTL over the same random states and compares every register input,
clock gate enable, block input and output port. The endpoints that differ
or are new get the netlist's logic, built from nets that the database
already computes where one carries the same word, from a spare gate of the
same function within 10 um, or from new cells otherwise; logic left
driving nothing is removed, and the stage simulates again and fails unless
every endpoint agrees. The slice's new pin gets a port buffer like every
other input, and a repair of slew and load runs on the nets that new cells
drive, with every other cell held. Only new cells are legalized, only the
changed nets rerouted.

The top's database holds the slice as a master with the old pin list, so
the top's change first re-creates each slice instance on stepping B's
abstract, after checking that its outline and every old pin are the same.
The same patch is applied to stepping A's synthesized netlist, which is the
synthesized netlist of stepping B's sign-off, since stepping B's own
synthesis differs from stepping A's in structure throughout.

Stepping B gets its own sign-off configuration per level with the same
locked limits, a ``[frozen]`` table whose start is stepping A's final
layout, and goals of at most 2% of the level's cells on ``cells_added``
and on ``cells_moved``. The table keeps the outline, ports, pin shapes, the
placement of every start cell and the clock tree, and lists the new pin,
the new flops and the removed cells as exceptions. The power grid has no
item of its own, since its straps share layers with the rerouted nets, and
is judged by the grid and drop checks. The top of stepping B is signed off
over the slice of stepping B.

Stepping C
----------

Stepping C is stepping B with new reset values: ``WINDOW`` resets to 40
and ``ACQ_LEN`` to 4096, so that start-up software can leave both at
reset. Its RTL change is a patch under ``eco/stepping_c/`` that the build
applies after stepping B's patches, and it is made as a metal-only change of
stepping B's routed top. Every base-layer cell of stepping B keeps its
master, place and orientation, fill included; logic comes only from the
spare gates and from rewiring pins of existing cells, and no flop is added,
removed or resized. The slices stay stepping B's, since the window
registers of a slice have no reset.

Four flops of the control unit change their reset value:

.. list-table::
   :header-rows: 1

   * - register bit
     - clock
     - stepping B
     - stepping C
   * - ``window_half[2]``
     - register bank gate
     - 0
     - 1
   * - ``start_half[2]``
     - ``clk``
     - 0
     - 1
   * - ``acq_len[11]``
     - register bank gate
     - 1
     - 0
   * - ``acq_len[12]``
     - register bank gate
     - 0
     - 1

``window_half`` holds ``WINDOW``/2 behind the register bank's clock gate,
which a write or the reset enables. ``start_half`` is the copy that each
carrier-recovery start loads and that drives the slices' ``cfg_window``, so
it changes too: the slices then see 40 from reset on, as ``WINDOW`` reads,
although they latch the window only at a start, which loads ``start_half``
anyway. The reset of the control unit is synchronous, so each flop's D
input is the next value with the reset folded in. Let ``d`` be that net and
``r`` the core reset, high while ``core_rst_n`` is low; the ``core_rst_n``
flop has only an inverted output, so its own net is ``r``. A bit whose
reset value goes from 0 to 1 gets ``d | r``, built as a spare ``NOR2x1`` of
``d`` and ``r`` and a spare ``INVx1``; a bit that goes from 1 to 0 gets
``d & !r``, built as a spare ``NAND2x1`` of ``d`` and ``!r`` and a spare
``INVx1``. Outside reset both give ``d``. The flop still holds the true
value, so the scan chains, the read-back and every reader of the register
see the new reset value without further change. The flops keep their
names, whose suffix from synthesis (such as ``_PP0P_``) then states the old
reset value; the proofs pair registers by the name without it.

The gates of one flop come from the nearest spare cluster that still has
both free. ``r`` or ``!r`` is taken from a net of the reset tree (the
``core_rst_n`` flop's output and the buffers and inverters behind it) that
already feeds the D input's cone where one has the wanted polarity, so that
no other branch of the tree gets a load, and otherwise from the one whose
driver lies nearest the gate. At the top the spare clusters stand in one
row (see Spare gates), 37 to 41 um from these flops, so each new D path
carries about 80 um of wire and two gates. These paths had 217 to 376 ps of
setup slack at the slow corner in stepping B and keep 64 to 210 ps after
routing (runs/stepping-c-metal.rst); the stage fails on any setup or hold
miss at either corner.

The change is a script on stepping B's routed top database. It compares
the database with a synthesis of stepping C's RTL over random states, as
stepping B's patch does, and fails unless the only endpoints that differ
are register inputs whose flops change their reset value. It takes the
spare inputs off their tie net and onto the new nets, moves each flop's D
pin to the new inverter's output, simulates again and fails unless every
endpoint agrees with stepping C's netlist, then clears the wires of the
nets whose pins changed (``d``, the reset nets used, the new nets and the
spare tie nets) and routes them again by an incremental global and detailed
route. No cell is placed, moved or legalized, and the fill is left in
place. The same rewiring, with new cells of the same masters in place of
the spares, is applied to stepping B's patched synthesized netlist, which
becomes stepping C's synthesized netlist for sign-off. If the spares within
60 um could not make the change, the stage fails with the figures, and no
cell is added. The final netlist is proved equal to stepping C's RTL by the
two proofs of stepping B's top: the patched synthesis against the RTL, with
hints from stepping A's synthesis into which the logic of every endpoint
that either stepping patched is grafted, and the final netlist against the
patched synthesis register by register.

Stepping C's sign-off configuration of the top keeps stepping B's slices
and runs ``levels`` over them. Its ``[frozen]`` table starts from stepping
B's final top layout and keeps base layers, placement, clock tree, outline,
ports, pins and pin order; ``netlist`` and ``logic`` are left out since
the change alters the netlist itself, and the metal layers since the new
wires share them with everything else. Goals hold ``cells_added`` and
``cells_moved`` at 0 and record ``nets_rerouted``. The project's own frozen
grid check compares the power and ground wiring and the macro and slice
places with stepping B's.

Stepping D
----------

Stepping D is a full-layer revision with stepping C's function: both levels
are synthesized, placed, clocked and routed again from stepping D's RTL, at
the same targets, outlines and top pins, with the block's own logic power
at least 10% lower. Its RTL is stepping C's with the two patches under
``eco/stepping_d/`` (one for the slice, one for the top), which the build
applies after stepping C's patch. Every output of either level equals
stepping C's in every cycle after reset, also while its valid is low, so
the interface specification does not change. Steppings A, B and C keep
their own scripts and databases and are built as before.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The sign-off prices power at the typical corner from the workload run,
which lasts 9,223 cycles of which ``samp_valid`` is high in 21.7%. The
register writes before the stream and the read-back after it are idle time
that counts fully, so a register clocked in every cycle pays about five
times what a register behind a valid-driven gate pays: a scan flop takes
about 1.3 uW clocked in every cycle with steady data and 0.28 uW behind
such a gate, and a clock gate clocked in every cycle about 0.94 uW.
Stepping C's slice spends 3.502 mW of its own logic power, 0.634 mW of it
in the clock, and its top 7.651 mW, 1.361 mW in the clock. The breakdown by
class and unit is in runs/power-stepping-d.rst. The largest consumers that
run whatever the valid says are the top's sample line, sample input and
symbol output registers (672 flops, 1.06 mW with their leaf buffers), the
slice's shared clock tree and SRAM clock buffers (0.24 mW), and the
slice's ungated control, pointer and configuration registers (about
0.13 mW). The gradient products of the tap engine (2.3 mW of combinational
power) and the slices' test-phase arrays and FIR products are already
gated by their valids and toggle only with data in use.

Levers
~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - lever
     - expected saving
   * - slice
     - A core clock gate (``u_core_gate``) over every register but the five
       input flops and the input gates. It is enabled in reset, when an
       input valid or start flop is set, and while any stage valid of the
       FIR, the test-phase arrays, the window sums or the derotator, or the
       pending output, is set. The shared tree below it, the SRAM clock
       pins and the ungated control and pointer registers stop in idle
       cycles. The enable comes from flops alone, since the input pins
       reach the slice at 60% of the period
     - 0.35 mW
   * - slice
     - Each of the 32 phase queue entries behind its own gate, opened by a
       push to that entry
     - 0.05 mW
   * - slice
     - Each test phase squares and quantizes its distance in one stage, and
       its rotation starts one cycle later from a held value, so the 12-bit
       squares (168 flops after synthesis) are gone with the same latency
     - 0.10 mW
   * - slice
     - The phase and window input registers load only on ``phase_valid``
       or ``cr_start``, the only cycles in which they are read, and the
       window lengths of the slice control only on a start
     - 0.02 mW
   * - top
     - The six-stage sample line of the tap engine replaced by six slots
       written once per valid sample and read by an index that steps as a
       sample leaves the valid line: 56 flops clocked per valid sample
       instead of 336 per cycle
     - 0.47 mW
   * - top
     - The sample input registers (224) loaded only when ``samp_valid`` is
       high, the symbol output registers (112) only when a symbol or the
       zero after the last one is written, the judge register (28) only
       with ``eq_valid``
     - 0.37 mW
   * - top
     - The acquisition count and the phase unwrap registers gated by their
       update conditions
     - 0.03 mW
   * - top
     - The 57 leaf buffers that drove the ungated registers above, now
       behind gates
     - 0.35 mW
   * - top
     - The clock plan below, which needs neither the balance stage's delay
       buffers nor the 377 hold buffers at the seed SRAMs' inputs
     - 0.03 mW

Levers judged and not taken: clock gating of single registers that the core
gate already stops (each saves under 1 uW against about 1 uW for its
gate); configuration inputs compared with their registers, which would put
a comparator on a pin-to-gate path; the gradient products, whose operands
change only with a judged symbol in the workload; and threshold voltage,
since leakage is 1% of the slice's and 2% of the top's logic power at the
typical corner.

Outline and pins
~~~~~~~~~~~~~~~~

Both outlines stay as they were frozen with the RTL, so that stepping D's top
drops into the module in place of stepping C's with the same die and pins.
Stepping D's settings (``flow/stepping_d/``, read after each level's own)
give the slice's core as 93.744 um by 255 rows and the top's spine as
50.976 um, where stepping A's scripts would have sized both from the
smaller netlist. The slice's utilization is then 44.1%, not 46%: the
outline was set at 46% of stepping A's synthesized area, and stepping D's
netlist is 4.8% smaller. The project's floorplan check holds stepping D's
slice to the frozen outline in place of the utilization, and a check of the
top's abstract (``make check-lef-pins-d``) compares its size and every
pin's name, direction, layer and shape with stepping C's released view.
``cfg_pre_derot`` is an ordinary pin of stepping D's slice, so the west edge
keeps two free slots beside the control pins for a later pin, since one
slot beside the new pin is narrower than one and a half pin pitches.

Clock plan of the top
~~~~~~~~~~~~~~~~~~~~~

The clock balancing of stepping A was needed because the tree was built on
estimated wires that detailed routing then moved: the top's registers were
within 12 ps after the tree and spread over 49 ps once routed and
extracted, and the mean insertion fell from 423 ps on the global routes to
381 ps. Stepping D's top builds and evens its tree on estimates that
follow the extraction rules of the platform, so that the balance that the
tree builder reaches survives routing, and it has no balance stage. The
slice keeps stepping A's estimates: built on the extraction estimates its
timing view stated a least period of 898.9 ps, which the top's check of the
slice's clock pin fails at 888.8 ps, against 885.4 ps with stepping A's.

The tree builder balances a slice's clock pin by the slice's early
insertion (``min_clock_tree_path`` of its timing view), while the flat
spread compares early against late arrivals. The slices' registers then
arrive about 25 ps before the top's, which alone takes the spread to
nearly 100 ps. A delay cell (``BUFx2_ASAP7_75t_L``) in front of each
slice's clock pin, placed beside the pin when the tree is built, takes up
that difference, and timing and hold are repaired after it with the rest
of the tree. The seed SRAMs hang one level above the register leaves, not
two as in stepping A, where they were the block's earliest sinks. Hold
cells in front of the phase combiner's sum registers left edges of up to
0.39 ns at SS on long wires from the slices, so the routing stage repairs
slew once more after its hold repair, and hold after that.

The insertion budget of the plan (Clocking) gains the slice's core gate,
21 to 31 ps at SS, and the delay cell, about 15 ps, which on the budget's
own figures gives (520 + 31 + 15) x 1.05 + 25 = 619 ps, over the limit of
595 ps. The budget's 280 ps to the slice pins and 240 ps inside a slice
are upper bounds that no routed level has come near, and the limit is
judged on the measured flat insertion, 440 ps in the signed-off block.

On stepping A's netlist these steps took the uncredited spread of
top-route-10, 102.4 ps, to 99.8 ps with the extraction estimates alone and
to 96.7 ps with the slice delay cells, with no balancing and no hold
buffers at the SRAMs. The block's insertion falls from 430 ps to about
385 ps, since stepping D has neither the balance stage's delay cells nor
its later SRAM branches.

Scan
~~~~

The chains are stitched as in stepping A, so the top's three ``clk`` chains
set the shift length. Placing a segment of the top's own flops in front of
each slice chain balances all fifteen ``clk`` chains near 926 flops within
the same ports, and was built and passed the shift simulation and the
floorplan check. It was not kept: the shift-mode paths from the segments
into the slices moved the top's clock tree about 90 ps later, took setup
from 30 ps to 11 ps and the uncredited spread to 96 ps of the 100 ps, and
added about 270 hold cells. The chains of stepping D are therefore
unbalanced like stepping C's, and the balance stays open until the segments
can be timed without pulling the tree.

Stepping E
----------

Stepping E mends five faults of steppings A to D that show at the block's
ports (interface specification, Stepping E). It is a full-layer revision of
the top, whose RTL is stepping D's with the three patches under
``eco/stepping_e/``: the differential-phase estimate, the control, and the
register port's resets. The slice is unchanged. It is laid out again from
stepping D's own design description by stepping D's scripts, which gives
stepping D's slice, and the top is synthesized, placed, clocked and routed
anew over it by the same scripts and settings, at stepping C's outline and
pins. The ECO patch and metal change scripts of steppings B and C are not
part of this build.

Differential-phase estimate
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The quarter-turn reduction of the differential-phase term gives the phase
difference only for pairs of points that lie on the diagonals, as every
QPSK point does. Of the 16QAM points only those of the inner and outer
rings do, so with every pair taken the term settles 27 to 29 degrees from
a quarter turn for any start between 20 and 44 degrees (floating-point run
of the update alone, one tap per filter, step code 8). Stepping E takes the
term only from pairs in which both equalized values lie on the inner or
outer ring, judged by the tracking error's thresholds of 1536 and 3584 on
``r2``, and gives ``dphi`` = 0 for every other pair.

The ring test runs beside ``z = X * conj(Y)`` in the first stage of
``pdcr_dpc_angle`` and folds into the flag that already forces the
difference to 0, so the difference leaves the unit in the same cycle and
the adaptation loop stays at 13 cycles of the 15 allowed. Since only about
a quarter of the pairs now contribute, the gradient takes the term's whole
22-bit product in place of its bits 21 to 4. The 27-bit gradient sum cannot
overflow: the error product is at most 36,763,776 in magnitude
(64 x 126 x 4559), the term at most 823,296, and with rounding the sum is
at most 37,587,104, below the signed limit of 67,108,864. Synthesis of the two units alone adds about
525 cells (37 um2) to the top: 181 in the angle unit and 43 in each of the
eight gradient units.

The gain was chosen from the bit-exact model at step code 8 with identity
taps of 62,000, over 12,000 symbols from a start of 38 degrees at a noise
of 2 sample units:

.. list-table::
   :header-rows: 1

   * - estimate and gain
     - difference after 12,000 symbols
   * - every pair, stepping D's gain
     - 36 to 44 degrees
   * - ring pairs, stepping D's gain
     - 38.1 degrees
   * - ring pairs, 4 times (stepping D's mean pull)
     - 25.0 degrees
   * - ring pairs, 8 times
     - 12.8 degrees
   * - ring pairs, 16 times (stepping E)
     - 1.8 degrees

With the chosen gain every start between 20 and 44 degrees ends within 5
degrees of a quarter turn at noise 0, 2 and 3. From a start at 0 the
difference has a standard deviation of 0.32 to 0.34 degrees, against 0.20
to 0.23 for stepping D, with the same peak of about 1.2 degrees. The
floating-point loop converges about twice as fast as the bit-exact one at
the same gain, and the cause of that difference was not traced. A QPSK
signal at the constant-modulus radius lies on the middle ring and gets
almost no term, which the block, specified for 16QAM, does not need.

Noise slows the loop without biasing it. At the signal-to-noise ratio of
11 dB (a standard deviation of 10.08 per component) about a third of the
pairs are taken, half of them from the middle ring by mistake, and the mean
pull is about 7 times weaker than at a noise of 2, but it stays toward a
quarter turn from every difference between 4 and 44 degrees (model check
``check_no_false_lock_with_noise``). In the reference model at 11 dB, from
starts of 28, 38 and 44 degrees, the difference is still 26.7, 28.4 and
40.2 degrees after 12,000 symbols and nears 0 only after 30,000 to 60,000,
so at that noise ``ACQ_LEN`` must cover that time (design review, E1). In
tracking the term moves the taps only at ``STEP.TRK`` codes up to 13
(interface specification, Accumulate).

Control
~~~~~~~

The seed engine takes a stop command beside its start, from a ``START``
with ``KEEP_TAPS``, and holds back its seeding and done outputs in the
cycle in which either command reaches it, so nothing of a run that a
``START`` ended reaches the control. The tap engine clears its acquisition
count with the control's entry condition of the same cycle, and one
comparison of the count with ``ACQ_LEN`` gives both the error type and the
end of acquisition, so the state, the count, the end and the error type
change together. The seed state, delayed a cycle to line up with the
registered sample valid, clears the slices' sample valid, so slice 1
returns no symbol of the seed state for the tap engine to judge and the
windows of the start at the end of the seed begin after the load. The
seed engine and the tap engine's sample slots still take every sample.

Clock pins of the slices
~~~~~~~~~~~~~~~~~~~~~~~~

A slice's own tree spreads over about 86 ps at SS from its SRAM clocks,
the earliest sinks, to its last flops, so the block stays within the
100 ps spread only if the four slice clock pins arrive within a few ps of
each other. The tree's second balance on the global routes can leave them
apart, since it spends skew on the paths from ``scan_in`` into the slices
that ``func`` times with the scan enable free. The top is therefore
finished from a trim stage on its routed database
(``flow/trim_block_clocks.tcl``). It gives the delay cell at each slice's
clock pin the flavour, of ``BUFx2_ASAP7_75t_SL``, ``_L`` and ``_R`` with
one footprint, that brings the pins' early arrivals at SS closest
together, as measured with each flavour on the routed wires. The flavours
move a pin by about -6 and +10 ps, and no wire changes.

Register port resets
~~~~~~~~~~~~~~~~~~~~

The register port's reset, which stepping D registered once behind its
two-flop synchronizer, is a third stage of that synchronizer in stepping E,
cleared asynchronously by ``reg_rst_n`` like the first two. The port is
therefore in reset from the first ``reg_clk`` edge of a pulse of any width,
and ``reg_ack`` and ``reg_rdata``, reset by it as before, clear at that
edge, while the release still takes three edges. Each stage of the
synchronizer but the last feeds only the next, as the sign-off's crossing
check asks of a reset chain. ``rst_n`` has a synchronizer of its
own in ``reg_clk`` inside the ``reg_clk`` half of the handshake, whose
registered output holds new requests back from the first ``reg_clk`` edge
after ``rst_n`` falls until one edge after its release. A request that the
handshake aborts is refused with data 0 only if it was open when that reset
arrived, and one launched after it, which the core cannot have taken, is
launched again once both halves run.

An ``rst_n`` asserted again before the port has left the previous reset
makes the handshake run again, and its worst case sets the bound of 16
``reg_clk`` cycles after ``rst_n`` rises (interface specification, Resets).
It comes when the new pulse reaches the core's synchronizer in the ``clk``
cycle in which the ``clk`` half drops its clear request, which that half
decides from the reset as registered a cycle earlier: the pulse then begins
less than a ``clk`` cycle before the drop, so at most one ``reg_clk`` edge
lies between its end and the drop. From the drop, the ``reg_clk`` half drops its acknowledge at the third
``reg_clk`` edge; the ``clk`` half raises its clear again within three
``clk`` cycles, and the ``reg_clk`` half acknowledges it at the third edge
after, which is the sixth. A request that the port launched while its
acknowledge was low holds the ``clk`` half's clear until the port
withdraws it at the seventh edge, so the acknowledge falls at the tenth, the request is
launched at the eleventh, and ``reg_ack`` rises at the fifteenth: the
sixteenth after ``rst_n`` rises, the fifteenth after a request raised at the
first edge after it. A pulse that reaches the synchronizer earlier is held
through by the clear request, and one that comes later ends after the drop,
so each of those leaves at least one edge less.
