Slice routing and sign-off
==========================

The slice is routed on M2 to M6 from its clock-tree database. Global routing
is judged first: the stage stops on any congested place, repairs on the
global routes where setup misses or hold comes within 15 ps at either
corner, and starts detailed routing only when setup at the slow corner is
within 10 ps of being met. Every run below routed with no congested place
and no routing violation. Timing is from extraction with the platform's
rules, the slow (SS) and fast (FF) corners loaded together.

Port buffers
------------

The first routed slice met setup and hold in the flow and in sign-off, but
sign-off's electrical check failed three ports::

    fail port_buffers: 3 ports meet logic with no buffer or pad between: rst_n, samp_valid, scan_out[2]

The other ports had a hold buffer or an output inverter by chance. The clock
tree stage now puts a ``BUFx4`` beside every port, clock sources aside,
whose net holds anything but one buffer or inverter: 224 ports on the
present netlist. A first version also buffered ``clk`` ahead of the tree's
root, and was corrected.

Hold margins
------------

With 10 ps of hold margin at the tree, routing left 0.6 ps at FF, and
sign-off measured 1.9 ps. Raising the tree's margin to 20 ps doubled the
hold buffers to 2,852, most of them between neighbours on the scan chains,
and added 6% of cell area. Instead the margin at the tree stays at 10 ps
and the global route repairs hold below a floor. A floor of 10 ps left
9.2 ps at FF once routed, and 15 ps leaves 14.1 ps for another 1,034
buffers. The last is kept, since a slice timed flat within the top can lose
4 to 6 ps of hold.

Names shared by a net and a cell
--------------------------------

The run with the 10 ps floor met hold in the flow, but sign-off failed it at
every corner on one port path::

    fail hold/func/FF: -0.007121 ns (at least 0), scan_in[1] to u_test_x.g_phase[4].error_q[3]$_DFF_P_/SI
    0.4414  0.0046  0.0118  0.1204 v port_scan_in_1_/Y (BUFx2_ASAP7_75t_R)

The port buffer and its inner net had the same name. Sign-off times a
netlist written from the layout, in which nets and cells share one name
space, so the 85 um wire on that net went unannotated (0.44 fF against
10.1 fF in the flow). Port and SRAM clock buffers now name their cell and
net apart, and the same layout passed with 8.7 ps of hold.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS, SS (ps)
     - hold WNS, FF (ps)
     - hold buffers
     - cell area (um2)
     - sign-off
   * - slice-route-1, first route
     - 35.5
     - 0.6
     - 1,565
     - 2,548.4
     - port buffers fail, hold 1.9 ps
   * - slice-route-2, margin 20 ps at the tree
     - 25.8
     - 15.0
     - 2,980
     - 2,712.2
     - not run
   * - slice-route-3, floor 10 ps at global route
     - 27.6
     - 9.2
     - 1,561
     - 2,582.4
     - hold fails by 7.1 ps (shared names)
   * - slice-route-4, names apart
     - 27.6
     - 9.2
     - 1,561
     - 2,582.4
     - slack, clocks and electrical pass, hold 8.7 ps
   * - slice-route-5, floor 15 ps
     - 26.9
     - 14.1
     - 2,667
     - 2,672.3
     - full run, see below
   * - slice-route-6, twelve phases
     - 29.6
     - 5.1
     - 2,894
     - 2,873.0
     - not run
   * - slice-route-7, twelve phases, SRAM clocks two buffers up
     - 21.3
     - 13.4
     - 2,679
     - 2,827.7
     - full run, see below

Twelve test phases
------------------

With the slice at twelve test phases (16,646 synthesized cells) the flow
routed as before, but hold repair at global route stopped at 6.6 ps at FF,
5.1 ps once routed. The limiting path was the read address of
``u_hist_y``, whose clock came 45 ps after the registers. Moving the SRAM
buffers two levels up the tree (see the record of the slice clock tree)
removed that limit, and the floor of 15 ps was met.

Full sign-off
-------------

The full run on slice-route-5 (ten phases, about 25 minutes) passed 25
checks and failed ``ir``, ``gatesim`` (the test ``port_reset`` on the
synthesized and the final netlist alike, while the RTL passed) and
``record``. The full run on slice-route-7 (twelve phases, 25.5 minutes)
passed 26 checks, among them slack, clocks, electrical, routing, DRC, LVS,
equivalence, gate simulation and the bench:

.. list-table::
   :header-rows: 1

   * - figure
     - slice-route-5
     - slice-route-7
   * - setup slack, SS (ps)
     - 34.4
     - 29.2
   * - hold slack, FF (ps)
     - 15.0
     - 11.2
   * - clock latency, SS (ps)
     - 241.4
     - 252.8
   * - clock skew, SS (ps)
     - 11.3
     - 24.8
   * - clock slew (ps)
     - 25.6
     - 25.5
   * - utilization (%)
     - 52.1
     - 51.6
   * - power (mW)
     - 22.1
     - 22.4
   * - static drop (%)
     - 5.93
     - 4.40

Two checks fail on slice-route-7:

- ``ir``: 4.40% on VDD and 4.25% on VSS against 1%, at the SRAMs. The
  standard cells see at most 0.78% (0.6945 V). Sign-off gives each SRAM
  8.7 mW, the 6.2 mW of its Liberty view and the 2.5 mW that the
  configuration adds, where the specification's share of the drop assumes
  2.5 mW. That current enters through the single M5 strap pair over each
  SRAM, up to 4.5 mA in one M5 to M6 via at x = 68.69 um, and runs along the
  SRAM's M4 rails, which the floorplan's SRAM grid sets.
- ``record``: sign-off finds no recorded row for the slice.

The skew of slice-route-7 is over the 20 ps of the plan: the tree was
balanced to 9.7 ps, the SRAM buffers added about 5 ps, and routing the
rest (see the record of the slice clock tree). The figures of the SRAM
paths rest on the typical-only SRAM view, so they are estimates. Antenna
rules do not exist for the kit, and the DRC deck ran on 36 of the die's
windows.
