Top placement: spine width and unit regions
===========================================

The top was placed over the placed slice of slice-place-2 (95.7 x 71.0 um
with its margins). Its RTL as it stood synthesized to 38,803 cells, of which
5,608 um2 with scan flops are the top's own, about 2.4 times the plan's
16,000 cells. The tap engine alone takes 3,329 um2 and the seed engine's logic
about 1,060 um2. Timing is at SS with the top's constraints, 5% derates and
27 ps of setup uncertainty, with ideal clocks and the slice timed by its
slow view.

With the planned 40 um spine (top-place-1) the spine's rows are 52% full
before repair, and the placer, which spreads cells to its target density,
pushed logic through the channels into the east strip. Three of every four
congested places of the trial global route (629 of 804) lay in the channels
and over the slices, where only M7 is free::

    pdcr_top placed: setup WNS -118.9 ps, TNS -17601.5 ps, hold WNS -6.8 ps
    pdcr_top placed: congested places 804
    u_taps.u_error_x.error_q[6]$_DFF_P_ -> u_taps.g_tap[2].u_gradient.product_q[26]$_DFF_P_

The spine is now sized from the netlist: 40 um, or as wide as holds the
top's own cells at 40% of its rows beside the capture SRAMs and their
keep-outs, whichever is wider. For this netlist that is 50.87 um. It also
leaves 16 um of rows east of the SRAMs, which at 40 um were dropped as too
short for taps.

A further run (top-place-2) held the registers of the tap engine and phase
combiner in a spine region beside slices 1 and 2, and those of the seed
engine and register port in one beside slice 0. The placer kept every other
cell out of these regions, so the units' logic, which synthesis leaves
without module names, was placed far from its registers. The worst path
crossed three wires of 23 fF::

    pdcr_top placed: setup WNS -1304.7 ps, TNS -377683.5 ps
    u_taps.shift_diagonal[4]$_DFF_P_ -> u_taps.g_acc[12].u_accumulate.acc[14]$_SDFFE_PP0P_

The regions were dropped. Timing-driven placement alone (top-place-3) puts
the tap engine's registers at 166 um and the phase combiner's at 197 um,
beside slices 1 and 2, and the seed engine's at 71 um and the register
port's at 105 um, south of the middle of slice 1. The floorplan check now
holds the placement to these bands.

.. list-table::
   :header-rows: 1

   * - run
     - spine (um)
     - regions
     - setup WNS (ps)
     - TNS (ps)
     - congested places
     - cells
     - area (um2)
   * - top-place-1
     - 40.01
     - none
     - -118.9
     - -17,601.5
     - 804
     - 50,404
     - 6,672.8
   * - top-place-2
     - 50.87
     - registers of four units
     - -1,304.7
     - -377,683.5
     - 20,000 or more
     - 59,611
     - 7,604.3
   * - top-place-3
     - 50.87
     - none
     - -26.8
     - -1,637.8
     - 0
     - 49,119
     - 6,570.7

The remaining worst paths of top-place-3 (-26.8 ps) run inside the tap
engine, from the accumulators' upper bits through the differential-phase
product into the gradient registers, about 25 cells deep with short wires, so
they are fixed by the logic rather than by the floorplan. SLVT is 21.4% of
the cells. The hold miss is the 8 ps hold uncertainty on inputs with a
minimum delay of 0 under ideal clocks. All figures rest on the typical-only
SRAM views with their 10% derate and on the slice's placed timing view, so
they are estimates.
