Slice clock tree: SRAM clocks on the register tree
==================================================

The clock tree of the slice is built from the placed database with the
clock wires estimated on M5, a skew bound of 20 ps, and the clock pins of the
two history SRAMs (``rclk`` and ``wclk`` of ``u_hist_x.u_macro`` and
``u_hist_y.u_macro``) taken off the clock during the build, so that the
SRAMs get no tree of their own. The runs below differ in how those pins are
put back. Timing is the tree stage's own estimate on placed wires, with the
slow (SS) and fast (FF) libraries loaded together.

First run: pins on a leaf net
-----------------------------

The first run connected both pins of each SRAM straight to the leaf net of
the nearest register. Each pin loads 25 fF, as much as twenty registers, so
the two leaf buffers that took them slowed down, and with them the registers
on those leaves::

    network latency u_window.g_phase[2].added[1]$_DFF_P_/CLK   211.9
    network latency u_hist_x.u_macro/rclk                      329.1
    u_hist_x.u_macro/rclk (fakeregfile_64x64)   144.0 fF

The SRAM read path, which leaves the SRAM 240 ps after its clock, lost the
difference, and the registers of the overloaded leaves missed hold against
their neighbours on the scan chains, at -70.5 ps (SS) before repair. Repair
met both with 1,768 hold buffers.

Second run: a buffer for each SRAM
----------------------------------

Each SRAM now gets a ``BUFx12f`` of its own, placed beside the nearest leaf
buffer whose registers the clock reaches ungated and driven from that leaf
buffer's input, so that it is clocked like a leaf of the register tree.
Standing beside the leaf buffer, it keeps the wire to the SRAM off the net
above. A buffer placed at the SRAM instead put that wire on the net above
and slowed its other leaves by 23 ps. The SRAMs now arrive 25 and 38 ps
after the registers' mean, and the registers spread from 231.8 to 249.4 ps.
The new buffer's input still slows the other leaves of its net: on a later
placement the registers reached 248.7 ps with the SRAM buffers, against
241.8 ps without them.

Third run: the driver above one size up
---------------------------------------

The driver of each net that takes an SRAM buffer was then raised one size,
which brought those leaves back. On the placement above it went from
``BUFx2`` to ``BUFx3``, and the registers reached 242.4 ps. The SRAMs,
however, stayed 22 and 45 ps late (third row below), since a buffer that
drives two 25 fF pins is slower than a leaf buffer, and ``u_hist_y`` has its
nearest ungated leaf buffer 27 um away. With twelve test phases the late
clock of ``u_hist_y`` bounded hold repair at global route: its read
address, behind an adder, kept only 6.6 ps of hold at FF against the 17 ps
asked for, and 5.1 ps once routed::

    180.7 ^ u_hist_y.u_macro/rclk (fakeregfile_64x64)
     50.0  230.7   library hold time
    -237.4   data arrival time
      6.6   slack (MET)

Fourth run: two buffers above the registers
-------------------------------------------

The SRAM buffer is now driven from the net two buffers above the registers
(the input of the leaf buffer's own driver) and stands beside that driver,
with no resizing. The drivers at that level are larger and carry the new
input with little loss. On the twelve-phase placement the SRAMs came from
296 and 321 ps to 275 and 298 ps at SS, against a register mean of
276.3 ps, while the registers' spread stayed as with the third run (271.1 to
285.8 ps, and 271.1 to 280.4 ps for the tree alone). A buffer halfway to the
SRAM, one at the SRAM, and one buffer for each pin were also tried and gave
later SRAM clocks or a wider spread.

.. list-table::
   :header-rows: 1

   * - run
     - register arrival at SS (ps)
     - SRAM clocks at SS (ps)
     - setup WNS before repair (ps)
     - hold WNS before repair (ps)
     - hold buffers
   * - slice-cts-1, pins on a leaf net
     - 212 to 246
     - 329, 329
     - -69.0
     - -70.5
     - 1,768
   * - slice-cts-2, own buffer
     - 231.8 to 249.4
     - 261, 274
     - -28.0
     - -52.0
     - 1,565
   * - slice-cts-3, driver one size up
     - 260.7 to 271.0
     - 286, 309
     - -34.4
     - -62.2
     - 1,633
   * - slice-cts-4, two buffers up, twelve phases
     - 271.1 to 285.8
     - 275, 298
     - -15.0
     - -42.1
     - 1,451

Arrivals are taken midway between the early and the late arrival with the 5%
derates, which is close to nominal, and hold is the worse of the two
corners. Each run was made on the placement of its day (the third on 224
port buffers, the fourth on the twelve-phase netlist with 229), so the
repair figures are not directly comparable. The routed tree of the fourth
run spreads wider than its estimate, from 236.3 to 261.2 ps (24.9 ps), with
two leaves in the strip east of the SRAMs early and the two beside the
``u_hist_x`` buffer late. A skew bound of 10 ps instead of 20 ps built the
same tree. The SRAM figures rest on the typical-only SRAM view with its 10%
derate, so they are estimates.
