Stepping E's layouts to sign-off (slice-e-1 to slice-e-4, top-e-1 to top-e-9)
==============================================================================

Stepping E mends five faults of steppings A to D in the top (interface
specification, Stepping E). Its slice is laid out from stepping D's own
design description and its top anew over it, both in ``build/stepping_e``
by stepping D's stage rules and settings (``make gds-slice-e gds-top-e``),
with 4 threads for every stage but routing (8).

The slice
---------

slice-e-1 is stepping D's slice built again in stepping E's folder. Its
final DEF equals stepping D's of the same session byte for byte (SHA-256
``79280bb40252f24a...`` for both), so it is the slice of release 1.2. Its
first sign-off (slice-e-1) passed, but a proof target run beside it wrote
stepping D's RTL into stepping E's RTL folder for about 30 s during its
mutant draws, so its figures are not used. slice-e-2 signed off the same
layout on stepping E's RTL of commit 9e229aa (SIGNOFF PASS, 28 passed), and
slice-e-3 again after the third patch changed (below); slice-e-3 is the
one recorded in ``runs/signoff.csv``.

The top's clock spread
----------------------

top-e-1 laid the top out from the three patches of commit 9e229aa. Its
layout met timing by the router's own report (setup +25.2 ps at SS, hold
+10.8 ps at FF, 44,697 cells), but the project's flat clock check failed::

    FAIL  flat func slow clk spread 106.7 ps over all 13906 sinks, 366.7 ps early at
          u_slice1/u_hist_x.u_macro/rclk to 473.4 ps late at
          u_slice0/u_phase_fifo.g_entry[31].entry[2]$_DFF_P_/CLK, no common path credited, at most 100 ps

A slice's own tree spreads over about 86 ps from its SRAM clocks to its
last flops, so the block holds the limit only with the four slice clock
pins close together. Their early arrivals at SS on the final wires:

.. list-table::
   :header-rows: 1

   * - layout
     - u_slice0
     - u_slice1
     - u_slice2
     - u_slice3
     - range
   * - stepping D's top (same session)
     - 149.4
     - 151.7
     - 147.1
     - 149.6
     - 4.6 ps
   * - top-e-1
     - 184.3
     - 163.1
     - 165.2
     - 175.4
     - 21.2 ps

After the tree stage the pins were 11 ps apart in both steppings. The
second tree balance on the global routes brought stepping D's within 4 ps,
but in top-e-1 it kept a round that took the worst estimated setup, a path
from ``scan_in[10]`` into ``u_slice3`` that ``func`` times with the scan
enable free, from -3.0 to -1.8 ps and moved ``u_slice0`` later. Trials on
top-e-1's tree stage, each taken to the final layout in a scratch folder
and judged by the same check:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - spread
   * - top-e-2
     - no second balance
     - 111.3 ps (a top register at 355.2 ps now earliest)
   * - top-e-3
     - stepping A's balance stage after top-e-1's routing, band 95 ps
     - 98.3 ps
   * - top-e-4
     - the same after top-e-2's routing
     - 98.1 ps
   * - top-e-5
     - the second balance judged by skew alone
     - its round was undone, as top-e-2
   * - top-e-6
     - the balance stage, band 90 ps
     - 101.5 ps: the slice branch planned for 17.6 ps took 34 ps

The balance stage can move a slice only by a whole cell in front of its
branch, which overshoots. The three flavours of the delay cell that
already stands at each slice pin share one footprint and moved a pin by
-6.3 (SLVT) and +10.3 ps (RVT) on top-e-1's wires, so the new stage
``flow/trim_block_clocks.tcl`` picks, from the 81 combinations, the one
with the least range of the four pins, measured with each flavour on the
routed wires, and swaps the cells with no wire changed. top-e-7, top-e-1
finished from that stage, took the pins from 163.1 to 184.3 ps to 174.4 to
177.4 ps (SL, R, R, L) and the spread to 88.9 ps, with every own check
passing.

The register port's reset
-------------------------

The first whole sign-off, on top-e-7, failed ``crossings`` on 33 items::

    fail reset/rst_n: reg_rst_n to u_io.reg_ack: stage 1 of 2 (u_io.reg_ack) must feed one
    flip-flop of its own clock and nothing else, and feeds reg_ack, ...

The third patch had reset ``reg_ack`` and ``reg_rdata`` from the
synchronizer's second stage, which then fed them besides the registered
reset. The run was stopped after 24 of its checks (the others passed up to
``ir``). The patch was changed so that the registered reset is a third
stage of the synchronizer, cleared by ``reg_rst_n`` like the first two,
and ``reg_ack`` and ``reg_rdata`` keep stepping D's reset by it. top-e-8
is this RTL's layout. Its trim found the pins within 2.0 ps with the routed
cells and 1.9 ps with all four at SLVT, and took the latter.

.. list-table::
   :header-rows: 1

   * - figure
     - top-e-1
     - top-e-7
     - top-e-8
   * - setup, hold (router's final report)
     - +25.2, +10.8 ps
     - +25.2, +10.8 ps
     - +35.1, +11.9 ps
   * - flat setup at SS, hold at FF
     - 
     - +17.6, +10.8 ps
     - +17.6, +11.6 ps
   * - flat insertion, spread, credited skew
     - 473.4, 106.7, 67.7 ps
     - 465.0, 88.9, 63.8 ps
     - 398.9, 90.8, 76.1 ps
   * - top cells, SLVT
     - 44,697
     - 44,697
     - 44,593, 22.7%

Sign-off
--------

``signoff run signoff/pdcr_slice_e.toml --record`` and then
``signoff/pdcr_top_e.toml --record`` (``make signoff-full-pdcr_slice_e
signoff-full-pdcr_top_e SIGNOFF_JOBS=8 SIGNOFF_RECORD=--record``), one at a
time, on slice-e-1's layout and top-e-8 at commit d485f00::

    SIGNOFF PASS pdcr_slice_e: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pdcr_top_e: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``pdcr_slice_e`` (slice-e-3)
     - ``pdcr_top_e`` (top-e-8)
   * - setup, hold (worst of both modes and corners)
     - +22.4 ps, +12.7 ps
     - +35.3 ps (``scan_in[11]`` to ``u_slice3/scan_in[2]``), +12.1 ps
   * - static IR drop
     - 0.37% (limit 1%)
     - 0.94% (limit 2%)
   * - logic power (goal)
     - 3.068 mW (at most 3.15)
     - 6.298 mW (at most 6.88)
   * - coverage
     - 100% lines, 98.2% branches
     - 97.7% lines, 96.2% branches
   * - mutants
     - 28 of 30, 18 of 20
     - 28 of 30, 15 of 20 (4 proved equivalent)
   * - ``levels``
     - 
     - ``build/signoff/pdcr_slice_e/report.json says PASS``
   * - DRC
     - no marker outside the rules that stock blocks break
     - 37,893 markers in 14 rules that stock blocks break too, none judged

Two of the top's surviving mutants lie in the reset synchronizers that
stepping E adds or lengthens, ``u_port_reset.stage2`` and
``u_regs.u_port.u_core_reset.stage2`` stuck at 1, and the port tests of
commit d485f00 did not catch them either. On copies of stepping E's RTL with
each mutant, the reset bench then gained ``port_release`` and
``core_raised`` with a slowed ``clk``. ``port_release`` fails on the first
mutant at ``clk`` periods of 25 and 45 ns (8 and 12 of 32 requests over
the Transfer bound, slowest 36 and 54 edges against 34 and 52) and passes on
stepping E (slowest 26 and 37); at 20, 24, 26, 30, 35, 40 and 50 ns the
mutant stays within the bound. No port behaviour that the specification
fixes told the second mutant apart: requests raised after ``rst_n`` falls
and after short pulses were answered alike at 0.8888 to 50 ns, and a
request open at the reset is executed by the mutant where stepping E
refuses it, both outcomes that the Resets section allows. Every new run
fails on stepping D's RTL. The others are stepping D's slice survivors in
``u_slice0`` to ``u_slice3``.

Tests and proofs
----------------

At commit d485f00 on top-e-8: stepping E's bench list passes 12 of 12 runs
(``make bench-e``); the port tests of the five faults pass 22 of 22 on
stepping E's RTL and fail 22 of 22 on stepping D's (``make tests-e``), and
fail 22 of 22 on the RTL of steppings A, B and C too (``make
tests-e-released``), and at commit 729ee85, with the four runs below, 26 of
26 on each; the top's lint adds no warning to stepping D's 47
(``make lint-e``). ``make equiv-e`` proved the slice's synthesized and final
netlists and the top's synthesized netlist and its final netlist through it
EQUIVALENT, beside the proof that the tap engine's slot indexes stay within
six slots after reset and that no other open value of the reference reaches
a register; ``make equiv-final-e-top-one`` proved the final top against the
RTL in one proof (26 s), and its damaged copy, a NOR2 for the first NAND2,
gave a difference with a trace.

At commit 6847f6b, ``make tests-e-twice`` played the bench of an ``rst_n``
asserted again before the register port has left the previous reset on
stepping E's RTL. Every write was executed and read back, and no trial went
past the bounds of the Resets section::

    run           trials  latest after rst_n rises  after reg_req
    second         25648  16                        15
    short_first    19296  15                        14
    chain          18150  16                        15
    open            7232  16                        (held open)
    power_up       23137  15                        14

The first run with both bounds one cycle tighter failed, on 45 trials. On
stepping D's RTL, played by hand with the same bench, ``second``,
``short_first``, ``chain`` and ``power_up`` fail with 18,166, 9,039, 12,064
and 12,248 writes acknowledged and lost, and ``open`` passes (latest 13
cycles after ``rst_n`` rises).

A fresh clone
-------------

``make signoff SIGNOFF_JOBS=4`` in a fresh clone of b12e2aa, with an empty
build folder and no environment but ``PATH``, ``HOME``, ``FLOW_HOME``,
``PDK_ROOT`` and ``PYTHON_EXE``, stopped at the slice's sign-off, since no
step had written stepping E's design description of the slice (every check
``error run: design: there is no file build/stepping_e/designs/pdcr_slice.json``).
6fdc69b puts ``stepping-e-rtl`` first, and ``make signoff`` in the same
clone pulled to 6fdc69b, with the same build folder, ran to the end
(05:31 to 06:38, beside a CI run), one sign-off at a time::

    SIGNOFF PASS pdcr_slice_e: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pdcr_top_e: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``record`` compared the figures with slice-e-3's and top-e-8's rows. The
final DEFs of both levels equal those of slice-e-1 and top-e-8 byte for
byte, the own checks passed 10 of 10 with the same flat figures, the top pin
check passed, and the hand-off folder holds both levels' GDS, LEF, Liberty
at three corners, netlist, SPEF and SDC of both modes (slice-e-4, top-e-9).
Not run: a sign-off under the release bars, and the side-by-side
simulations of a release.
