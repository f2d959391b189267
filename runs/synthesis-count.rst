First synthesis count and the number of test phases
====================================================

Both levels were synthesized at commit a1a2e28 for the functional clock of
888.8 ps at the slow corner, with LVT flops and clock gates, logic in LVT,
RVT and SLVT, and the registers kept as the RTL names them. The slice was
synthesized alone at ``TEST_PHASES`` = 8, 10 and 12. The top was synthesized
with the slice as a black box that has no timing views yet. Counts are
standard cells without the SRAM macros. Slack is synthesis's estimate of the
placed design, which counts the buffers that placement adds.

.. list-table::
   :header-rows: 1

   * - level
     - ``TEST_PHASES``
     - cells
     - registers
     - cell area (um2)
     - SLVT
     - estimated slack (ps)
   * - ``pdcr_slice``
     - 8
     - 14,345
     - 2,087
     - 2,019.3
     - 15.5%
     - 3
   * - ``pdcr_slice``
     - 10
     - 15,371
     - 2,296
     - 2,168.3
     - 14.6%
     - 2
   * - ``pdcr_slice``
     - 12
     - 16,646
     - 2,444
     - 2,321.2
     - 15.2%
     - 2
   * - ``pdcr_top``
     - 10
     - 39,262
     - 4,801
     - 5,292.1
     - 16.1%
     - -5

The top's only miss is the scan output path from a slice's ``scan_out`` to
the top's ``scan_out`` port. Without views the black box's outputs are taken
to arrive at 0.4 of the period, and the port's budget takes another half, so
the path misses by 5 ps in the estimate. In the placed slice that pin is
driven by the last flop of a chain, and the top's own paths meet with
9.6 ps to spare. The top is more than twice its planned 16,000 cells. Its
phase combiner is the only part that grows with the number of phases, at
1,891, 2,231 and 2,417 cells for 8, 10 and 12 phases when synthesized alone,
and the top's count below is corrected by that difference.

Each slice count was then placed with the partition's placement stage, which
buffers and repairs setup. The slice grew by 3.7% at 10 phases (15,933
cells, 21.9 ps of setup slack) and by 4.0% at 12 phases (17,312 cells,
20.5 ps). The same growth is assumed for the slice at 8 phases and for the
top, which is not placed yet, so those placed counts are estimates.

.. list-table::
   :header-rows: 1

   * - ``TEST_PHASES``
     - 4 x slice + top, synthesized
     - 4 x slice + top, placed
     - short of 116,000
   * - 8
     - 96,302
     - 99,983
     - 16,017
   * - 10
     - 100,746
     - 104,564
     - 11,436
   * - 12
     - 106,032
     - 110,274
     - 5,726

``TEST_PHASES`` = 12 brings the block nearest 116,000 placed cells, and the
clock tree and hold repair still to come add to every count alike. At 12
phases the distance field is 4 bits (``D`` = 4), the window sums are 11 bits
and the slice has 132 window-sum pins in place of 120, and a history word
holds 62 of its 64 bits.

The top's count at 8 and 12 phases rests on the phase combiner alone, the
placed counts of the top and of the 8-phase slice are scaled, and no level
has a clock tree yet.
