Slice placement: setup repair at the placement stage
====================================================

The first placement of the slice ran global placement, the scan stitch,
design-rule buffering and detailed placement, with no timing repair. The
netlist was the synthesis of the slice RTL as it stood (15,371 cells, 2,296
registers, ``TEST_PHASES`` = 10), placed in a core of 91.4 x 66.7 um at 46%.
Timing at SS with the slice's constraints, 5% derates and 27 ps of setup
uncertainty missed by 196 ps::

    pdcr_slice placed: setup WNS -196.2 ps, TNS -9309.3 ps, hold WNS -6.8 ps
    u_window.update_first$_SDFF_PP0_/QN   fanout 2
    _19317_/Y (INVx5_ASAP7_75t_SL)        fanout 22
    load_slew199/Y (BUFx12f_ASAP7_75t_R)  fanout 43
    ...
    u_window.g_phase[0].sum[11]$_DFF_P_/D  slack -196.2

The worst paths start at the running window sums' ``update_first`` register,
which fans out to the adders of all ten phases through one regular-flavour
buffer, and at the input tap registers (``taps_q``), which each feed 18
multiplier cells through an ``INVx1``. The adders themselves fit the period;
the loss is in the small drivers of these wide nets, which synthesis sized
without wires.

Setup repair (``repair_timing -setup``) now follows the design-rule buffering
and precedes detailed placement. It buffered and resized the wide nets and
met the period with 21.9 ps to spare. The fastest flavour rose from 14.5% to
19.1% of the cells, under the limit of 32%.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ps)
     - TNS (ps)
     - cells
     - area (um2)
     - SLVT
   * - slice-place-1, no repair
     - -196.2
     - -9309.3
     - 15,584
     - 2,350.6
     - 14.5%
   * - slice-place-2, setup repair
     - 21.9
     - 0.0
     - 15,933
     - 2,382.9
     - 19.1%

The hold miss of 6.8 ps is the 8 ps hold uncertainty on an input port whose
minimum delay is 0, into its input register, with ideal clocks. It is left to
the hold repair after the clock tree. The trial global route after placement
reported no congestion. Both runs time the SRAMs by their typical view with
the 10% derate, so their figures are estimates.
