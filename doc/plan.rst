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
runs (runs/synthesis-count.rst).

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

Each reset is asserted asynchronously, released through a two-flop
synchronizer in its own clock and then distributed as a registered
synchronous reset. Register data crosses between the clocks through a toggle
handshake with two-flop synchronizers, with address and data held stable
while the handshake is open. Scan is mux-D with sixteen chains: three in each
slice, three in the top's ``clk`` domain and one in ``reg_clk``. Clock gates
are ``ICG`` cells whose test enable comes from ``scan_en``.

Partition budgets
-----------------

Every slice port except ``clk`` is registered on both sides of the slice
edge, so each path across it runs from a register of one level to a register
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
   * - ``scan_*``, ``test_mode``
     - in and out
     - 0.5 T, as at the top's ports
     - 0.5 T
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
and the slice's mean arrival, which leaves about 380 ps for that wire and its
repeaters. Inside the slice, an input needs only a pin buffer, the wire to
its register and about 16 ps of setup, so the 328 ps left there let the
placer move input registers toward their logic. The outputs mirror this: the
slice's output register and the wire to its pin stay within 0.4 T, and the
top's wire to its capturing register (the tap engine and phase combiner in
the spine, the output registers in the east strip) takes the rest.

The hold budget is 0 ps in both directions, so each level keeps its own
register-to-pin hold margin. What the skew between the levels takes from it
is checked by flat timing of the whole block, not by either level alone.

Slice inputs are driven by a ``BUFx4_ASAP7_75t_R`` and slice outputs carry
4 fF, as at the top's ports. The timing views of the placed slice are
written without the driving cells, since those would add the driver's delay
to every arc.
