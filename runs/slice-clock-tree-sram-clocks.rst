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

The driver of each net that takes an SRAM buffer is now raised one size,
which brings those leaves back. On the placement above it went from
``BUFx2`` to ``BUFx3``, and the registers reached 242.4 ps.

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

Arrivals are taken midway between the early and the late arrival with the 5%
derates, which is close to nominal, and hold is the worse of the two
corners. The third run was made on a later placement with 224 port buffers
and a longer tree (263.8 ps mean), so its figures are not directly
comparable with the first two. In that run the SRAMs see their clock 22 and
45 ps after the registers' mean, since a buffer that drives two 25 fF pins
is slower than a leaf buffer, and ``u_hist_y`` has its nearest ungated leaf
buffer 27 um away. Hanging the buffer one level higher, halfway to the SRAM
or at the SRAM, and one buffer for each pin were tried on the same
placement. None brought the SRAMs within 20 ps of the registers without
widening the registers' spread to 17 ps or more, so the buffer stays beside
the leaf buffer. The late SRAM clock costs the read path the same amount,
and the routed slice still meets setup with 27 ps to spare. The SRAM figures
rest on the typical-only SRAM view with its 10% derate, so they are
estimates.
