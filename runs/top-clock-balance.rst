Top clock balanced on the routed database (top-route-11)
========================================================

The chip aligns the block's clock pin to one insertion figure, so the
100 ps skew limit holds for every ``clk`` sink of the flat block, early
against late at SS with OCV and with no common-path credit. The flat clock
tree check now judges that spread beside the credited pairwise skew. On
top-route-10 over slice-route-14 it fails::

    FAIL  flat func slow clk spread 102.4 ps over all 14567 sinks, 328.1 ps early at
          u_phase.pair_low[22]$_DFF_P_/CLK to 430.5 ps late at
          u_slice1/u_test_x.g_phase[3].error_q[6]$_DFF_P_/CLK, no common path credited, at most 100 ps
    PASS  flat func slow clk skew 90.4 ps between registers that exchange data, common path credited, at most 100 ps

Diagnosis
---------

Grouped by unit, the flat latencies of top-route-10 at SS (early minimum
and late maximum, ps) were:

.. list-table::
   :header-rows: 1

   * - sinks
     - early min
     - late max
   * - slice 0 / 1 / 2 / 3 registers
     - 352.4 / 358.4 / 342.9 / 338.1
     - 423.7 / 430.5 / 412.6 / 407.2
   * - phase combiner (``u_phase``)
     - 328.1
     - 428.3
   * - seed engine (``u_stokes``), SRAM clock pins included
     - 329.4
     - 407.9
   * - tap engine (``u_taps``)
     - 344.4
     - 425.7
   * - port registers (``u_io``)
     - 346.5
     - 424.8

The early sinks sat under three branches: the phase combiner's gated clock
(``clkbuf_leaf_5_clk`` drives its gate), the two seed SRAMs' clock buffers
and a gated branch of the seed engine, and slice 3's clock pin, which
arrived 20 ps before slice 1's. The top's own registers were within 12 ps
after the tree and within 30 ps once evened on the global routes (the
router's estimate), and spread over 49 ps once routed and extracted. The
mean insertion fell from 423 ps on the global routes to 381 ps extracted,
unevenly, so no evening on estimated wires can hold the balance.

Fix
---

A stage after routing (``5_2_balance``, flow/clock_plan.tcl and
flow/balance.tcl) reads the flat timing of the routed top and the routed
slice and walks the top's clock tree from the root. A branch whose earliest
sink arrives more than 80 ps before the block's latest sink gets the delay
that lifts it to that band, where its own latest sink stays 3 ps below the
block's latest; a branch that cannot take it whole is left to its
children. One to three ``BUFx2`` cells (SLVT, LVT or RVT, 13.5 to 19 ps
each) go in front of the branch's buffer. Only the new cells are placed,
only the changed nets rerouted, and the wires extracted again. A second
round takes the branches that lay beside a delayed one. Where hold then
comes within 6 ps at a corner, it is repaired to 8 ps in one more round.

Round 1 delayed the phase combiner's gate by two SLVT buffers, slice 3's
clock pin and one seed engine branch by one each, and the two seed SRAMs by
one RVT buffer each. The later SRAM clocks left their write-data and
address pins 3.9 ps short of hold at FF, and the repair added 377 hold
buffers there. Round 2 delayed slice 2's clock pin; the seed engine's
branch under ``clkbuf_3_0_0_clk`` wanted 11.4 ps with room for 13.1 ps,
less than the smallest buffer adds, and stays the block's earliest.

Before and after
----------------

Flat timing of both levels, slice-route-14 in both.

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-10
     - top-route-11
   * - spread over all sinks, SS, no credit
     - 102.4 ps (fail)
     - 90.8 ps
   * - skew between registers that exchange data, credited
     - 90.4 ps
     - 72.6 ps
   * - top's own registers, nominal spread at SS
     - 48.6 ps
     - 37.6 ps
   * - insertion, latest sink
     - 430.5 ps
     - 430.5 ps
   * - setup, worst path (SS)
     - 14.8 ps
     - 17.8 ps
   * - setup, top to slices / slices to top
     - 181.1 / 124.7 ps
     - 193.7 / 124.0 ps
   * - hold, worst path (FF)
     - 3.3 ps
     - 12.0 ps
   * - hold, top to slices / slices to top
     - 36.6 / 22.6 ps
     - 28.7 / 48.9 ps
   * - top cells, SLVT share
     - 46,991, 20.3%
     - 47,375, 20.1%
   * - block cells
     - 119,319
     - 119,703 (+3.2% from about 116,000)

The broadcast paths from the top into the slices (taps, samples) and the
return paths (window sums, symbols) keep over 120 ps of setup in both, so
the balance point is set by the spread alone. The worst setup path moved
from the phase combiner, whose capture registers are now later, to the tap
engine's gradient multipliers (17.8 ps), and the worst hold path from a scan
link into the port registers (3.3 ps) to a scan link inside a slice
(12.0 ps), which the slice alone also has.

Not done: the seed engine's last early branch is left as it is, so the
top's own registers spread over 37.6 ps nominal and not the plan's 25 ps;
the plan states why. Sign-off of this layout is the ``make signoff`` run
from an empty build folder recorded in the README.
