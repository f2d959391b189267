Power of stepping C and the levers of stepping D
================================================

Stepping D must bring each level's own logic power, the sign-off's
``power_mw`` less its ``macro_power_mw``, 10% below stepping C's in the
same workload run (``+test=workload +case=b_cross_half_step``): at most
3.15 mW in a slice and 6.88 mW in the top. The sign-off prices power at
the typical corner from the activity of that run simulated on the final
netlist with its parasitics. The top's macro power holds its four slices,
each at its own run's power, and its two seed SRAMs.

Where stepping C's power goes
-----------------------------

The tables below come from stepping C's release 1.1 sign-off runs,
slice-eco-4 (``pdcr_slice_b``) and top-c-3 (``pdcr_top_c``), split by
``flow/power_breakdown.py`` from each run's ``power/instances.tsv`` and the
level's final netlist::

    python3 flow/power_breakdown.py pdcr_slice build/signoff/pdcr_slice_b/power/instances.tsv \
        build/stepping_b/pdcr_slice/6_final.v build/signoff/pdcr_slice_b/report.json

A register belongs to the unit that its name starts with, and a gate to
the unit of the nearest registers that it feeds. Clock buffers are charged
to the unit whose registers they alone drive, else to the shared tree.

.. list-table:: Logic power by class (mW)
   :header-rows: 1

   * - class
     - slice
     - top
   * - clock tree and clock gates
     - 0.634
     - 1.361
   * - registers
     - 1.389
     - 2.809
   * - combinational
     - 1.440
     - 3.341
   * - leakage
     - 0.040
     - 0.139
   * - logic
     - 3.502
     - 7.651
   * - macros (SRAMs, and the slices at the top)
     - 5.015
     - 40.068

.. list-table:: Slice power by unit (mW, leakage included)
   :header-rows: 1

   * - unit
     - clock
     - registers
     - combinational
     - total
   * - test-phase array (1,104 registers)
     - 0.153
     - 0.611
     - 0.543
     - 1.308
   * - butterfly FIR with its input registers (583)
     - 0.108
     - 0.367
     - 0.646
     - 1.121
   * - window sums (330)
     - 0.049
     - 0.146
     - 0.082
     - 0.277
   * - derotator (144)
     - 0.044
     - 0.122
     - 0.100
     - 0.265
   * - shared clock tree, pin to gates
     - 0.168
     -
     -
     - 0.168
   * - phase FIFO (204)
     - 0.025
     - 0.072
     - 0.005
     - 0.102
   * - control and resets (52)
     - 0.010
     - 0.070
     - 0.003
     - 0.083
   * - histories (SRAM clock buffers)
     - 0.070
     -
     -
     - 0.070
   * - port buffers, spares and ties
     -
     -
     - 0.055
     - 0.055
   * - equalized output registers (28)
     - 0.006
     - 0.015
     - 0.032
     - 0.052

.. list-table:: Top power by unit (mW, leakage included)
   :header-rows: 1

   * - unit
     - clock
     - registers
     - combinational
     - total
   * - tap engine (2,074 registers)
     - 0.345
     - 1.704
     - 3.008
     - 5.057
   * - phase combiner (1,052)
     - 0.195
     - 0.511
     - 0.210
     - 0.916
   * - I/O registers (397)
     - 0.135
     - 0.551
     - 0.102
     - 0.787
   * - shared clock tree
     - 0.656
     -
     -
     - 0.656
   * - port buffers, spares and ties
     -
     -
     - 0.104
     - 0.104
   * - seed engine (1,180)
     - 0.020
     - 0.017
     - 0.026
     - 0.062
   * - register port (177)
     - 0.007
     - 0.042
     - 0.002
     - 0.051
   * - control and resets (11)
     - 0.006
     - 0.012
     -
     - 0.018

What drives them
----------------

The workload run lasts 9,223 ``clk`` cycles, and ``samp_valid`` is high in
21.7% of them: the register writes before the stream, the 2,000 cycles of
samples, and the read-back after it. Every register that is clocked in
every cycle therefore pays about five times what a register behind a
valid-driven clock gate pays. In stepping C's table a scan flop
(``SDFHx1``) that is clocked in every cycle with steady data takes about
1.3 uW, one behind a gate that opens with the valid about 0.28 uW, and an
``ICGx1`` clocked in every cycle about 0.94 uW.

The three largest consumers of the top are these.

#. The tap engine's gradient products (``u_taps.g_tap``), 2.9 mW, of which
   2.3 mW are the combinational multipliers of eight complex products and
   sixteen differential-phase products. They toggle with the data of every
   valid symbol of slot 1 and are already gated between symbols.
#. Registers clocked in every cycle whatever the valid says: the tap
   engine's sample line (336 registers, 0.52 mW), the sample input
   registers (224, 0.36 mW), the symbol output registers (112, 0.18 mW)
   and the tap engine's judge register (28, 0.06 mW), 1.12 mW together,
   with their share of the clock tree.
#. The shared clock tree, 0.66 mW, which runs in every cycle from the pin
   to the clock gates and to the ungated registers above.

The three largest of the slice are these.

#. The test-phase array, 1.31 mW: 1,104 registers and the twelve phase
   rotations, slicers and squarers of both polarizations, all behind
   valid gates. Each phase carries a 12-bit square through its third stage
   although only a 4-bit distance leaves the array.
#. The butterfly FIR, 1.12 mW, mostly its sixteen 7 x 10 bit products,
   behind valid gates.
#. The clock that runs in every cycle: the shared tree from the pin to the
   gates (0.17 mW), the two SRAM clock buffers (``BUFx12f``, 0.07 mW)
   and the ungated registers of the derotator's output, the control, the
   phase FIFO's pointers and the configuration inputs (about 0.13 mW).

Leakage is 1% of the slice and 2% of the top at the typical corner, so
threshold voltage choices move little.

Stepping D against stepping C
-----------------------------

Stepping D's figures come from its sign-off runs slice-d-5 and top-d-10,
split by the same script. Both goals are met.

.. list-table:: Logic power by class (mW)
   :header-rows: 1

   * - class
     - slice C
     - slice D
     - top C
     - top D
   * - clock tree and clock gates
     - 0.634
     - 0.434
     - 1.361
     - 0.924
   * - registers
     - 1.389
     - 1.158
     - 2.809
     - 1.945
   * - combinational
     - 1.440
     - 1.427
     - 3.341
     - 3.214
   * - leakage
     - 0.040
     - 0.050
     - 0.139
     - 0.119
   * - logic
     - 3.502
     - 3.069 (-12.4%)
     - 7.651
     - 6.202 (-18.9%)
   * - goal
     -
     - at most 3.15
     -
     - at most 6.88
   * - macros
     - 5.015
     - 5.015
     - 40.068
     - 38.334

The block's own logic, four slices and the top, falls from 21.659 to
18.478 mW (-14.7%), and the whole block with its SRAMs' fixed shares from
47.719 to 44.536 mW.

Measured gain of each lever
---------------------------

Each lever acts on its own units, so its gain is read as the difference of
those units between the two sign-off runs (mW).

.. list-table::
   :header-rows: 1

   * - level
     - lever
     - units compared
     - expected
     - measured
   * - slice
     - core clock gate (shared tree, SRAM clock pins, ungated control and
       pointers stop in idle cycles)
     - shared clock tree 0.168 to 0.054, histories 0.070 to 0.016,
       control 0.083 to 0.046, derotator 0.265 to 0.210
     - 0.35
     - 0.26
   * - slice
     - per-entry phase queue gates
     - phase FIFO 0.102 to 0.041
     - 0.05
     - 0.06
   * - slice
     - square and quantize in one stage (936 test-phase registers against
       1,104)
     - test-phase array 1.308 to 1.247
     - 0.10
     - 0.06
   * - slice
     - strobed phase and window registers
     - inside the control figure above
     - 0.02
     - not separable
   * - top
     - six sample slots in place of the six-stage line, gated judge and
       count
     - tap engine 5.057 to 4.369
     - 0.50
     - 0.69
   * - top
     - gated sample input and symbol output registers
     - I/O registers 0.787 to 0.382
     - 0.37
     - 0.41
   * - top
     - leaf buffers behind the new gates, and no balance stage
     - shared clock tree 0.656 to 0.280
     - 0.38
     - 0.38
   * - top
     - gated unwrap registers
     - phase combiner 0.916 to 0.900
     - 0.01
     - 0.02

The tap engine's figure holds more than its gated registers: the new
synthesis rebuilt its arithmetic (its registers fell from 1.704 to
1.204 mW and its logic from 3.008 to 2.851 mW).

Tried and not kept
------------------

- Wire estimates that follow extraction in the slice (slice-d-4): 2.984 mW
  of logic power, 0.085 mW below slice-d-5, but its timing view stated a
  least period of 898.9 ps, which the top's check of the slices' clock
  pins fails at 888.8 ps (runs/stepping-d-layout.rst).
- Balanced scan chains across the levels (top-scan-1): the top's tree came
  out about 90 ps later with about 270 more hold cells; its power was not
  measured.
- Comparing configuration inputs with their registers to gate them, and a
  gate for each remaining single register: judged at under 1 uW each
  against about 1 uW for a gate, and not built.
