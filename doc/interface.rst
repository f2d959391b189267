PDCR interface specification
============================

The PDCR block separates the two polarizations of one digital subcarrier of a
self-coherent dual-polarization 16QAM receiver and removes its carrier phase.
It takes four symbols per cycle of ``clk`` (1.125 GHz, 4.5 GBd), two samples
per symbol and polarization, and returns four equalized and derotated symbols
per cycle to the FEC. This document states what is seen at the ports and in
the registers, with every number format and rule that a bit-exact model
needs. The reference model in ``model/`` follows it, and the testbench checks
the RTL against that model.

Ports
-----

.. list-table:: Top ``pdcr_top``
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.125 GHz
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous assertion
   * - ``samp_valid``
     - in
     - 1
     - ``clk``
     - qualifies ``samp_data`` in this cycle
   * - ``samp_data``
     - in
     - 224
     - ``clk``
     - four sample slots of 56 bits
   * - ``sym_valid``
     - out
     - 1
     - ``clk``
     - qualifies ``sym_data`` in this cycle
   * - ``sym_data``
     - out
     - 112
     - ``clk``
     - four symbol slots of 28 bits
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, 100 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     -
     - register port reset, active low, asynchronous assertion
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - request, held until acknowledged
   * - ``reg_we``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 6
     - ``reg_clk``
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid while ``reg_ack`` is high, 0 otherwise
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - 1 in scan test, bypasses reset synchronizers
   * - ``scan_in``
     - in
     - 16
     - ``clk``, bit 15 ``reg_clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``clk``, bit 15 ``reg_clk``
     - scan chain outputs

Every data and register-port pin is registered in the top beside its pin.
Clocks, resets, ``scan_en``, ``test_mode`` and the scan chains are not, and
``reg_wdata[31:18]``, which no register uses, is not stored. ``scan_in`` and
``scan_out`` are declared in the RTL, where ``scan_out`` is tied low. The
chains are stitched after synthesis and join the scan ports with no
register, so in ``func`` the path from the last flop of a chain to its
``scan_out`` port fits in half the clock period. Each chain ends on a
register with a reset, so every ``scan_out`` bit is known after reset.

Cycle ``c`` of ``clk`` ends with a rising edge: an input presented in cycle
``c`` is sampled at that edge, and an output in cycle ``c`` is the value that
the port holds just before it.

Number formats
--------------

All data values are two's complement. A complex value is stored with its real
part (I) in the lower bits and its imaginary part (Q) above it.

.. list-table::
   :header-rows: 1

   * - quantity
     - bits
     - scale
   * - input sample (I or Q)
     - 7
     - 16QAM grid at odd multiples of A = 16 (points at +-16 and +-48)
   * - equalized or derotated symbol (I or Q)
     - 7, limited to -63 to 63
     - same grid as the input
   * - tap accumulator (I or Q)
     - 18
     - 65536 is 1.0
   * - broadcast tap (I or Q)
     - 10
     - bits 17 to 8 of the accumulator, 256 is 1.0

A sample slot is 56 bits. Slot ``s`` occupies ``samp_data[56*s+55:56*s]``,
and slot 0 carries the earliest symbol of the cycle. Inside a slot, bits
``[27:0]`` are sample 0 (at the symbol instant) and bits ``[55:28]`` are
sample 1 (half a symbol later). Each sample is x then y, each I then Q, so
sample 0 has x I in ``[6:0]``, x Q in ``[13:7]``, y I in ``[20:14]`` and y Q
in ``[27:21]``.

A symbol slot is 28 bits. Slot ``s`` occupies ``sym_data[28*s+27:28*s]`` with
x I in ``[6:0]``, x Q in ``[13:7]``, y I in ``[20:14]`` and y Q in
``[27:21]``.

Data path
---------

Slice ``s`` (``u_slice0`` to ``u_slice3``) processes slot ``s`` of every valid
input cycle and returns slot ``s`` of the symbol bus. The arithmetic below is
exact. ``>>>`` is an arithmetic right shift (rounding toward minus infinity),
``sat(v, n)`` limits ``v`` to ``-n`` to ``n``, and ``sat18`` limits to the
18-bit range -131072 to 131071.

Butterfly FIR
~~~~~~~~~~~~~

With complex input samples ``x0, x1, y0, y1`` of the slot and the broadcast
taps ``hxx0, hxx1, hxy0, hxy1, hyx0, hyx1, hyy0, hyy1`` (complex products,
no conjugation)::

    vx = hxx0*x0 + hxx1*x1 + hxy0*y0 + hxy1*y1
    vy = hyx0*x0 + hyx1*x1 + hyy0*y0 + hyy1*y1
    x_out = sat((vx + 128) >>> 8, 63)      (I and Q separately)
    y_out = sat((vy + 128) >>> 8, 63)

``x_out`` and ``y_out`` are the equalized values of the symbol.

Taps in effect
~~~~~~~~~~~~~~

Let a symbol be presented at the port in cycle ``c``. Its FIR uses the taps
that the accumulators hold during cycle ``c``. An update computed from the
slot 1 symbol of cycle ``c`` is held by the accumulators from cycle ``c + 13``
on, so it first applies to the symbols presented in cycle ``c + 13``. This is
the adaptation loop of 13 cycles.

Test phases
~~~~~~~~~~~

``P = TEST_PHASES`` (12 in this design; the RTL accepts 8 to 12) and
``D = floor(50 / P)`` (4 at P = 12). Test phase ``p`` (0 to P-1) is the angle
``p * 90 / P`` degrees. Its table entries are::

    c[p] = floor(128 * cos(p * pi / (2 * P)) + 0.5)
    s[p] = floor(128 * sin(p * pi / (2 * P)) + 0.5)

At P = 12 the pairs are (128, 0), (127, 17), (124, 33), (118, 49), (111, 64),
(102, 78), (91, 91), (78, 102), (64, 111), (49, 118), (33, 124), (17, 127).

A value ``z`` is rotated by test phase ``p`` as::

    rot(z, p).I = (z.I * c[p] + z.Q * s[p] + 64) >>> 7
    rot(z, p).Q = (z.Q * c[p] - z.I * s[p] + 64) >>> 7

which is ``z`` times ``exp(-j * angle)``, rounded, within -128 to 127.

For each polarization ``u`` (x_out or y_out) and each phase ``p``, with
``r = rot(u, p)``::

    m(v)  = 48 if |v| >= 32 else 16
    pt(v) = m(v) if v >= 0 else -m(v)
    dist  = (r.I - pt(r.I))^2 + (r.Q - pt(r.Q))^2
    d[p]  = min(2^D - 1, dist >> (9 - D))

The slice sum for the phase adds both polarizations: ``n[p] = dx[p] + dy[p]``.

Windows
~~~~~~~

The window length ``W`` is an even number from 24 to 60 (register
``WINDOW``), latched at each carrier-recovery start. Symbols of a slice are
counted from the first symbol of the start (index 0). After the valid symbol
with index ``m`` the running sum of phase ``p`` is::

    S[p](m) = sum of n[p](i) for i = max(0, m - W + 1) to m

which is held in ``D + 7`` bits and never wraps. The sum is valid for
``m >= W - 1``.

The phase combiner adds the four slices' sums, ``T[p] = S0[p] + S1[p] +
S2[p] + S3[p]`` (``D + 9`` bits), and takes the smallest; on a tie the lowest
``p`` wins. That choice ``p_new`` is unwrapped into a count ``t`` modulo
``4P`` (a quarter turn is ``P`` steps)::

    first decision after a start:   t = p_new
    later decisions:                delta = p_new - (t mod P)
                                    if 2 * delta > P:  delta = delta - P
                                    if 2 * delta < -P: delta = delta + P
                                    t = (t + delta) mod 4P

The decided phase is the fine index ``p = t mod P`` and the quadrant
``q = t div P`` (0 to 3). The decision made after symbol ``m`` is the phase
of symbol ``m - W/2`` of each slice. So symbols 0 to ``W/2 - 2`` after a start
get no phase and are never output, and the first output symbol of each slice
has index ``W/2 - 1``.

Derotator
~~~~~~~~~

A symbol with equalized value ``u`` (x_out or y_out) and decided phase
``(p, q)`` leaves the block as::

    r = rot(u, p)
    q = 0: (r.I, r.Q)      q = 1: (r.Q, -r.I)
    q = 2: (-r.I, -r.Q)    q = 3: (-r.Q, r.I)
    out = sat(value, 63)   (I and Q separately)

Negation is done at 8 bits, so a value of -64 is negated correctly.

Output order and latency
~~~~~~~~~~~~~~~~~~~~~~~~

Each slice outputs symbol ``j`` in the cycle after symbol ``j + W`` of the same
slice is presented, plus a fixed latency: the output appears at the port 15
cycles after the input cycle of symbol ``j + W``. All four slices work in step,
so ``sym_valid`` marks four symbols of one earlier input cycle, in slot order.
Once output has begun, every valid input cycle gives exactly one valid output
cycle, in order, so the sustained rate is four symbols per cycle.

``sym_valid`` is low after reset, and from a ``START`` or a carrier-recovery
restart until the first output symbol of the new start (index ``W/2 - 1``),
which appears 15 cycles after symbol ``3W/2 - 1`` of the start is presented.
Output data is 0 while ``sym_valid`` is low.

Carrier-recovery start
~~~~~~~~~~~~~~~~~~~~~~

A start of carrier recovery happens on entry to acquisition and on a
``CR_RESTART`` command. It latches ``WINDOW``, clears the sums, the unwrap
state and the queue of decided phases, and begins a new count of symbols.
Decided phases that were in flight at the start are discarded, and no
decision is made until every slice has seen ``W`` symbols of the new start.

Let ``f`` be the cycle, fixed by the register port, from which the new
windows begin. They begin with the first valid symbol presented in cycle
``f`` or later. The old windows give no output from cycle ``f + 11`` on,
and ``sym_valid`` is 0 from then until the first output of the new start. With samples flowing without a gap,
``f + 11`` is the first cycle in which ``sym_valid`` reads 0, and a restart
loses the symbols presented from cycle ``f - 4 - W`` to ``f - 1`` together
with symbols 0 to ``W/2 - 2`` of the new start, 3W/2 + 3 cycles in all.

The slices and the tap update engine ignore samples presented while the
state is seed, which only the seed engine reads, so the windows of any start
begin after them. The start on entry to acquisition at the end of the seed
begins its windows with the first valid symbol presented after the seed
loads the taps, in the first cycle in which ``STATUS`` shows acquisition or
later, whether or not ``samp_valid`` was held low during the seed.

Tap update engine
-----------------

The gradient uses slice 1 (slot 1). For each valid slot 1 symbol presented in
cycle ``c`` the engine has the equalized values ``X = x_out`` and
``Y = y_out`` and the slot's input samples ``x0, x1, y0, y1``.

Error
~~~~~

For ``u`` in (X, Y), with ``r2 = u.I^2 + u.Q^2``::

    acquisition (CMA):        e_u = u * (r2 - 3379)
    tracking (radius-directed):
        R = 512 if r2 < 1536, 2560 if r2 < 3584, else 4608
        e_u = u * (r2 - R)

3379 is 13.2 A^2 rounded, and 512, 2560, 4608 are 2, 10 and 18 A^2.

Polarization phase difference
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The differential-phase term of "Equalização Dinâmica via CMA e DPC-CMA com
Adaptação de Ganho", section IV (equations 5 and 6), is kept in both
acquisition and tracking. That paper is written for PDM-QPSK, whose points
all lie on the diagonals. Of the 16QAM points only those of the inner and
the outer ring do, so the term takes only pairs in which both ``X`` and
``Y`` lie on one of these two rings, by the radius thresholds of the Error
section::

    diag(u) = (r2 < 1536) or (r2 >= 3584),   r2 = u.I^2 + u.Q^2

A pair with a point of the middle ring would reduce to the channel's
difference plus or minus 26.6 or 36.9 degrees, which holds the term near
28 degrees. With ``z = X * conj(Y)``, the angle of ``z`` is reduced into
-45 to 45 degrees by a quarter-turn rotation ``(a, b)``:

.. list-table::
   :header-rows: 1

   * - condition on ``z``
     - ``(a, b)``
   * - ``z.I > 0`` and ``-z.I <= z.Q < z.I``
     - ``(z.I, z.Q)``
   * - ``z.Q > 0`` and ``z.Q >= z.I`` and ``z.Q > -z.I``
     - ``(z.Q, -z.I)``
   * - ``z.I < 0`` and ``z.I < z.Q <= -z.I``
     - ``(-z.I, -z.Q)``
   * - ``z.Q < 0`` and ``z.Q <= z.I`` and ``z.Q < -z.I``
     - ``(-z.Q, z.I)``
   * - ``z = 0``
     - phase difference 0

When ``diag(X)`` and ``diag(Y)`` both hold, the phase difference is
``dphi = sign(b) * k`` in steps of pi/32, where ``k``
counts the thresholds ``T = 50, 152, 256, 366, 484, 614, 759, 928`` (that is
``1024 * tan((2i - 1) * pi / 64)`` rounded, i = 1 to 8) with
``1024 * |b| >= a * T``, and ``sign(b)`` is -1 for ``b < 0``, else +1.
Every other pair gives ``dphi = 0``. So ``dphi`` lies in -8 to 8, and about
a quarter of the pairs of random 16QAM symbols can give a value other
than 0.

Gradient
~~~~~~~~

For each tap ``h``, with ``h10`` its accumulator's bits 17 to 8 as held during
cycle ``c + 11``::

    dpc(h).I = -dphi * h10.Q * 201
    dpc(h).Q =  dphi * h10.I * 201

which is ``8j * dphi`` times the tap in accumulator units, with ``dphi`` in
radians (201 is 64 pi to 0.03%). The product is taken whole because only
a quarter of the pairs give the term. It is at most 823,296 in magnitude
(8 * 512 * 201). The full gradient of each tap, with its input sample ``s``
(``x0`` for hxx0 and hyx0, ``x1`` for hxx1 and hyx1, ``y0`` for hxy0 and
hyy0, ``y1`` for hxy1 and hyy1)::

    x taps (hxx0, hxx1, hxy0, hxy1):  G = e_X * conj(s) + dpc(h)
    y taps (hyx0, hyx1, hyy0, hyy1):  G = e_Y * conj(s) - dpc(h)
    g = (G + 32) >>> 6

Accumulate
~~~~~~~~~~

With the step code ``k`` of the tap group (0 to 16)::

    rnd = bit k-1 of g if k > 0, else 0
    h   = sat18(h - ((g >>> k) + rnd))

This is one step of size ``2^-(6+k)`` with a rounded shift, so the update has
no bias toward negative taps. Codes below 7 make the 13-cycle loop unstable
with the CMA error on the nominal grid. The diagonal taps (hxx, hyy) use the diagonal
code and the cross taps (hxy, hyx) the cross code. In stepping A both codes
equal ``STEP.ACQ`` during acquisition and ``STEP.TRK`` during tracking.
Stepping B uses a larger cross code in tracking, as the section Stepping B
gives. The shifter accepts codes up to 16, one above the largest register
value.

A tap moves only when ``|G|`` is at least ``2^(k+5)``. The differential-phase
term of a tap near unit size (``h10`` of about 242) is at most 389,136, so it
moves taps on its own at codes up to 13. A phase difference that
acquisition leaves is therefore removed in tracking only slowly at
``STEP.TRK`` codes 12 and 13, and not at codes 14 and 15.

Which symbols update
~~~~~~~~~~~~~~~~~~~~

A slot 1 symbol presented in cycle ``c`` is judged in cycle ``c + 7``, unless
it was presented in the seed state. If the state is then acquisition or
tracking and ``CTRL.FREEZE`` is 0, its update is applied at the end of cycle
``c + 12``. Acquisition judges ``ACQ_LEN`` symbols with the CMA error and the
acquisition step, and later symbols use the radius-directed error and the
tracking step. The count of judged symbols starts at 0 in the cycle after the
``START`` or seed load that enters acquisition. A symbol judged in cycle ``t``
takes the CMA error when the state is acquisition and the count of symbols
judged before ``t`` is below ``ACQ_LEN`` as written before ``t``. The state
becomes tracking at the end of the first cycle of acquisition in which that
count is at or above ``ACQ_LEN``. So when the ``ACQ_LEN``-th symbol is judged
in cycle ``j``, the symbol judged in ``j + 1`` is already a tracking one, and
``STATUS`` shows tracking from ``j + 2``. With ``ACQ_LEN`` = 0 the first
judged symbol is a tracking one, and the state becomes tracking at the end of
the first cycle of acquisition. A write of ``ACQ_LEN`` executed in cycle
``w`` applies from cycle ``w + 1``: a value at or below the number of symbols
judged up to ``w`` ends acquisition at once, and a larger value written in
cycle ``j`` or earlier lengthens it, while one written from ``j + 1`` on
comes after its end. The error type of
a symbol is fixed when it is judged, and its step code is read in cycle
``c + 11``, so ``STEP`` is meant to be written while the taps are frozen or
idle. Symbols judged while ``FREEZE`` is 1 are not counted, so acquisition
does not end while the taps are frozen, unless ``ACQ_LEN`` is 0 or is
written at or below the count already reached. A ``CTRL`` write that the core
executes in cycle ``w`` sets ``FREEZE`` for the symbols judged from cycle
``w + 1``.

Stokes seed
-----------

On ``START`` the block captures the slot 0 sample 0 of the first 1,024 valid
input cycles (x and y, one 14-bit value each) and computes an initial rotation
from them. The fixed-point algorithm (Stokes covariance, power iteration on
``tr(C) I - C``, CORDIC) and its fallback are given in the section "Seed
algorithm" below. The seed loads the accumulators:
``hxx0 = hyy0 = (cos theta)``, ``hxy0 = sin theta * exp(-j phi)``,
``hyx0 = -sin theta * exp(j phi)``, and all ``*1`` taps 0. A block whose
trace or eigenvalue gap is below its register threshold loads identity taps
(``hxx0 = hyy0 = 65536``, all others 0) and sets ``STATUS.SEED_FALLBACK``.

Control
-------

.. list-table:: States (``STATUS.STATE``)
   :header-rows: 1

   * - code
     - state
     - what happens
   * - 0
     - idle
     - after reset; samples are ignored, taps hold, ``sym_valid`` low
   * - 1
     - capture
     - after ``START``; the next 1,024 valid cycles are captured
   * - 2
     - seed
     - the seed is computed and loaded into the accumulators
   * - 3
     - acquisition
     - carrier recovery starts on entry; taps adapt with the CMA error
   * - 4
     - tracking
     - taps adapt with the radius-directed error

``START`` with ``CTRL.KEEP_TAPS`` = 1 goes from any state straight to
acquisition with the taps as they are, skipping capture and seed. ``START``
in any state clears the phase search, so ``sym_valid`` stays low until the
first decided phase of the new acquisition.

For a deterministic start, software holds ``samp_valid`` low while it writes
``START``, waits for ``STATUS.STATE`` to show capture (or, with
``KEEP_TAPS``, acquisition or tracking), presents the 1,024 capture cycles,
holds ``samp_valid`` low again until ``STATUS.STATE`` shows acquisition or
tracking, and then resumes. The model
assumes this order. Samples presented during the seed state are ignored.

Registers
---------

Addresses are word addresses on ``reg_addr``. Reserved bits read 0 and
ignore writes, and reserved addresses read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - function
   * - 0x00
     - ``CTRL``
     - 0 ``START``
     - W1
     - 0
     - starts capture, seed, acquisition and tracking; reads 0
   * -
     -
     - 1 ``CR_RESTART``
     - W1
     - 0
     - restarts carrier recovery in acquisition or tracking with the
       current ``WINDOW``; ignored in other states; reads 0
   * -
     -
     - 2 ``FREEZE``
     - RW
     - 0
     - taps do not adapt
   * -
     -
     - 3 ``KEEP_TAPS``
     - RW
     - 0
     - ``START`` skips capture and seed
   * -
     -
     - 8 ``PRE_DEROT``
     - RW
     - 0
     - steppings B to E: ``sym_data`` carries the symbols before
       derotation (see Stepping B); stepping A: reserved, reads 0 and ignores
       writes
   * - 0x01
     - ``WINDOW``
     - [5:0]
     - RW
     - 32 in steppings A and B, 40 in steppings C to E
     - window length W; a write whose bits [5:0] are odd or outside 24 to
       60 is ignored; bits 31 to 6 are reserved
   * - 0x02
     - ``STEP``
     - [3:0] ``ACQ``, [7:4] ``TRK``
     - RW
     - 8, 8
     - step codes of acquisition and tracking
   * - 0x03
     - ``ACQ_LEN``
     - [15:0]
     - RW
     - 2048 in steppings A and B, 4096 in steppings C to E
     - symbols judged in acquisition
   * - 0x04
     - ``SEED_TRACE_MIN``
     - [15:0]
     - RW
     - see seed algorithm
     - smallest trace accepted
   * - 0x05
     - ``SEED_GAP_MIN``
     - [7:0]
     - RW
     - see seed algorithm
     - smallest eigenvalue gap accepted
   * - 0x08
     - ``STATUS``
     - [2:0] ``STATE``, 4 ``SEED_FALLBACK``
     - RO
     - 0
     - state code; fallback of the last seed
   * - 0x09
     - ``PHASE``
     - [3:0] fine index, [5:4] quadrant, 8 valid
     - RO
     - 0
     - last decided phase, kept across a start until the next decision;
       bit 8 is set once a phase has been decided since the last start; the
       decision made after symbol m shows from 18 cycles after the cycle in
       which symbol m is presented
   * - 0x10 + 2i
     - ``TAP_I`` i
     - [17:0]
     - RW
     - 0
     - I part of tap accumulator i, sign-extended to 32 bits on read
   * - 0x11 + 2i
     - ``TAP_Q`` i
     - [17:0]
     - RW
     - 0
     - Q part of tap accumulator i

Tap index i is 0 ``hxx0``, 1 ``hxx1``, 2 ``hxy0``, 3 ``hxy1``, 4 ``hyx0``,
5 ``hyx1``, 6 ``hyy0``, 7 ``hyy1``. A tap write or a seed load replaces its
accumulators in the cycle that the core executes it, and the update due in
that cycle is lost for all eight taps.
Writes are meant for frozen or idle taps. ``START``, ``CR_RESTART`` and the
end of the seed can meet a register write in one cycle: the register write is
executed first and the control event sees the new value. The end of
acquisition takes ``ACQ_LEN`` as written before its cycle (Which symbols
update), so a write of ``ACQ_LEN`` in that cycle applies from the next. A
``START`` in the same cycle as the end of the seed or of acquisition wins, and
the seed load or the change to tracking is dropped. A ``START`` ends the run
in progress, and no seed load, change of state or end of acquisition of that
run acts after it. With ``KEEP_TAPS`` it also stops the seed engine. A tap
write in the same cycle as the seed load is overwritten by the seed.

Register port
-------------

Transfer
~~~~~~~~

The port uses a four-phase request and acknowledge on ``reg_clk``:

1. The master drives ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. They stay stable until ``reg_ack`` is high.
2. The port executes the access in the ``clk`` domain and raises ``reg_ack``.
   For a read, ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The master lowers ``reg_req``. The port then lowers ``reg_ack``, at most
   3 ``reg_clk`` cycles after ``reg_req`` falls, and the master raises the
   next ``reg_req`` only after ``reg_ack`` is low.

With ``clk`` at its functional frequency, ``reg_ack`` rises at most 12
``reg_clk`` cycles after ``reg_req``, also for a request raised in the first
cycle after either reset ends. With ``clk`` slower than that, ``reg_ack``
rises at most 12 ``reg_clk`` cycles plus 6 ``clk`` cycles after ``reg_req``,
and at most 12 ``reg_clk`` cycles plus 9 ``clk`` cycles for a request raised
in the first cycle after either reset ends, which waits for the reset
handshake. When ``rst_n`` is asserted again before the register port has
left the reset of the ``rst_n`` before it, the port leaves reset later: with
``clk`` at its functional frequency, a request raised in the first cycle
after that ``rst_n`` ends is acknowledged at most 15 ``reg_clk`` cycles
after ``reg_req``, and ``reg_ack`` rises at most 16 ``reg_clk`` cycles after
``rst_n`` rises. No bound is given for that case with a slower ``clk``.
``reg_rdata`` is 0 for a write. Accesses
execute in the order that they are acknowledged.

Both halves of the port use a four-phase level handshake with two-flop
synchronizers, and the address and data are held while the request is open.
A toggle handshake was not used because it repeats a transfer after a reset
of one side.

A ``CTRL`` write that restarts carrier recovery (``CR_RESTART``, or
``START`` with ``KEEP_TAPS``) fixes the cycle ``f`` of the Windows section as 6 cycles before the ``clk`` cycle in which the core
executes the write.

Resets
~~~~~~

Each reset is asserted asynchronously at its synchronizer and released
through two flops in its own clock. The core is in reset from the second
rising edge of ``clk`` after ``rst_n`` falls. The register port's reset is
the third flop of its synchronizer, asserted with ``reg_rst_n``, so the port
is in reset from the first rising edge of ``reg_clk`` after ``reg_rst_n``
falls, and leaves it at the third after ``reg_rst_n`` rises. ``test_mode`` replaces each synchronized
reset by its pin. Each reset is also passed into the other domain, and a reset seen
on either side holds both halves of the register-port handshake in reset until
both halves have cleared. ``rst_n`` also has a synchronizer of its own in
``reg_clk``, through which the port holds back new requests before the
handshake has reached it.

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - ``rst_n`` low
     - the core returns to reset values: idle, zero taps, default
       registers, ``sym_valid`` low; samples presented then or before the next
       ``START`` are ignored
   * - request open when ``rst_n`` is asserted
     - with ``clk`` at its functional frequency, ``reg_ack`` does not rise
       from the fifth rising edge of ``reg_clk`` after ``rst_n`` is asserted
       until the core has left reset, and with a slower ``clk`` the last
       such edge can come later (the sixth at a 20 ns ``clk``). An earlier
       acknowledge belongs to an access that the core completed before its
       reset: its read data are valid, and a write's effect is cleared by the
       reset. Any other request open at the reset is acknowledged once after
       the core leaves reset, with ``clk`` at its functional frequency within
       12 ``reg_clk`` cycles of ``rst_n`` rising. Its outcome is one of two,
       and which one is free, since it depends on where the request stood
       within one ``reg_clk`` cycle: no effect with read data 0 (the port had
       passed it to the core), or executed after the reset (it had not been
       passed yet).
   * - request raised after ``rst_n`` is asserted, while the core is in
       reset or before its reset has reached the register port
     - not acknowledged until the core has left reset, then executed once.
       With ``clk`` at its functional frequency it is acknowledged within
       12 ``reg_clk`` cycles of ``rst_n`` rising
   * - ``rst_n`` asserted again before the register port has left the
       reset of the ``rst_n`` before it
     - the reset handshake starts again while the previous one is still
       running, so the port leaves reset later. Requests open at the reset
       or raised during it are handled as in the two rows above, and with
       ``clk`` at its functional frequency ``reg_ack`` rises at most 16
       ``reg_clk`` cycles after ``rst_n`` rises, and at most 15 after
       ``reg_req`` for a request raised in the first cycle after ``rst_n``
       rises
   * - ``reg_rst_n`` low alone
     - the core keeps running with its registers. ``reg_ack`` and
       ``reg_rdata`` are 0 from the first rising edge of ``reg_clk`` after
       ``reg_rst_n`` is asserted, however short the pulse, so an acknowledge
       in flight at the reset is never shown. A write that the core executed
       before the reset stands, and a request not executed when the reset
       reaches the core is dropped. The master of the port shares
       ``reg_rst_n``, so ``reg_req`` is low while ``reg_rst_n`` is low; a
       request held high across the reset would be taken as a new one. No
       request is ever executed twice or without being asked.
   * - request in the first cycle after either reset ends
     - handled normally, acknowledged once the port is ready
   * - short reset pulses
     - a low pulse of any width on either reset is stretched internally
       until both halves of the handshake have cleared, so a pulse of one
       cycle has the same outcome as a long one

Seed algorithm
--------------

The seed engine estimates the polarization rotation from the Stokes vectors
of the captured block. A 16QAM symbol pair of equal power has a Stokes
covariance of about diag(0.64, 2, 2) times the squared mean symbol energy,
so the axis of least variance is the transmitted x polarization, rotated by
the channel. The engine finds that axis by power iteration on
``M = tr(C) I - C`` (eigenvalues about 4.0, 2.64 and 2.64 in the same units)
and converts it to the center taps with a CORDIC. All arithmetic below is
exact, with the widths given, and ``wrap(v, n)`` keeps the low ``n`` bits of
``v`` as a two's complement value. ``msb(v)`` is the position of the highest
set bit of a positive ``v``.

Capture
~~~~~~~

Capture sample ``n`` (0 to 1,023) is the slot 0 sample 0 of valid input
cycle ``n`` after ``START``, counted from 0. Its x value is written to ``u_cap_x`` and
its y value to ``u_cap_y``, each as 14 bits (I in ``[6:0]``, Q in
``[13:7]``) at bits ``[14*(n mod 4)+13 : 14*(n mod 4)]`` of word ``n div 4``.
Bits ``[63:56]`` of every word are 0.

Stokes covariance
~~~~~~~~~~~~~~~~~

For each capture sample, with ``x = (xI, xQ)`` and ``y = (yI, yQ)``::

    S1 = (xI - yI) * (xI + yI) + (xQ - yQ) * (xQ + yQ)    = |x|^2 - |y|^2
    S2 = 2 * (xI * yI + xQ * yQ)                           = 2 Re(x conj(y))
    S3 = 2 * (xI * yQ - xQ * yI)                           = 2 Im(conj(x) y)
    q[k] = S[k] >>> 4                                      (k = 1, 2, 3)

With this convention the field ``(cos theta, sin theta exp(j phi))`` times a
symbol has its Stokes vector along
``(cos 2theta, sin 2theta cos phi, sin 2theta sin phi)``.

One pass over the stored block sums, over all 1,024 samples,
``B[k] = sum q[k]`` (22 bits) and ``A[k][l] = sum q[k] * q[l]`` for
``k <= l`` (36 bits). The mean is then removed and the result scaled::

    m[k]    = B[k] >>> 4
    N[k][l] = A[k][l] - ((m[k] * m[l]) >>> 2)                (36 bits)
    T       = N[1][1] + N[2][2] + N[3][3]                    (36 bits)
    e       = max(0, msb(T) - 13) if T > 0, else 0
    c[k][l] = wrap(N[k][l] >>> e, 16)
    t       = wrap(c[1][1] + c[2][2] + c[3][3], 16)
    M[k][k] = wrap(t - c[k][k], 16)
    M[k][l] = wrap(-c[k][l], 16)                             (k != l, M symmetric)

``N`` is 1,024 times the covariance of ``q``. The truncated mean adds an
error below ``(|B[k]| + |B[l]|) / 64 + 2`` to each entry, which is far below
the covariance of any block that passes the trace test.

Power iteration
~~~~~~~~~~~~~~~

The start vector is ``v = 8192 * e_j``, where ``j`` is the index of the
largest ``M[j][j]`` (the lowest index on a tie). With the eigenvalues of
16QAM, component ``j`` of the wanted axis is then at least 1/sqrt(3) of its
length, so the start is never close to orthogonal to the axis. Then,
24 times::

    w = M * v                                         (exact)
    a = OR over k of (w[k] if w[k] >= 0, else -w[k] - 1)
    r = max(0, msb(a) - 13) if a > 0, else 0
    v = w >>> r                                       (-16,384 to 16,383)

For equal-power 16QAM each iteration reduces the angle error by about 0.66,
so 24 iterations leave less than 0.1 degree.

Degenerate blocks
~~~~~~~~~~~~~~~~~

After the last iteration the engine forms::

    h    = ((512 + SEED_GAP_MIN) * 21845) >>> 9
    b    = (t * h) >>> 15
    G    = M with b subtracted from each diagonal entry   (18 bits)
    u    = G * v                                          (exact)
    Q    = sum over k of v[k] * wrap(u[k] >>> 14, 18)

The seed falls back when ``T < SEED_TRACE_MIN * 65536`` or ``Q <= 0``.
A fallback loads identity taps (``seed_cos`` = 65536, both cross values 0)
and sets ``STATUS.SEED_FALLBACK``.

``T >>> 16`` is the trace of the per-symbol Stokes covariance in units of
2^14 (sample units)^4. A 16QAM block on the nominal grid gives about 1,400
to 2,000, somewhat more with noise, and every halving of the signal
amplitude divides it by 16. ``Q`` is positive when the Rayleigh quotient of
``M`` at ``v`` exceeds
``b = t * (512 + SEED_GAP_MIN) / 768``, that is when the gap measure
``256 * (1 - 3 * lambda_min / tr(C))`` exceeds ``SEED_GAP_MIN``, where
``lambda_min`` is the least eigenvalue of ``C``. This measure is 0 for an
isotropic block, about 145 (118 to 170) for noiseless equal-power 16QAM
and above 80 at a signal-to-noise ratio of 11 dB. Weak Gaussian noise does
not read 0, because 1,024 symbols never give an exactly isotropic
covariance: with a standard deviation of 30 per component it reads about 45
(at most 70 over 300 blocks). Clipping at the 7-bit limits makes stronger
noise anisotropic in Stokes space, so the measure grows with its power:
about 72 at 36 per component (the power of nominal 16QAM), with half the
blocks above 72, about 98 at 42 and about 123 at 50. The gap test therefore
rejects Gaussian noise only up to about 30 per component, and noise at or
above the power of 16QAM passes it. A zero block fails both tests.

.. list-table:: Thresholds
   :header-rows: 1

   * - register
     - reset value
     - reason
   * - ``SEED_TRACE_MIN``
     - 32
     - a nominal 16QAM block passes with a margin of at least 16 dB in trace
       (8 dB in amplitude)
   * - ``SEED_GAP_MIN``
     - 72
     - above Gaussian noise of up to 30 per component (below 70) and
       below 16QAM at 11 dB signal-to-noise ratio (above 80)

Angles and taps
~~~~~~~~~~~~~~~

If ``v[1] < 0`` the engine negates ``v``, so ``cos 2theta >= 0`` and the
seed rotates by at most 45 degrees. Angles are binary, 2^18 units to a turn
(``pi`` = 131,072), and wrap at 18 bits. The CORDIC runs 16 steps,
``i`` = 0 to 15, with ``x`` and ``y`` wrapping at 24 bits and the table
``a[i] = floor(atan(2^-i) * 2^17 / pi + 0.5)``: 32768, 19344, 10221, 5188,
2604, 1303, 652, 326, 163, 81, 41, 20, 10, 5, 3, 1. Each step updates
``x``, ``y`` and ``z`` together from their old values::

    vectoring:  y >= 0:  (x + (y >>> i), y - (x >>> i), z + a[i])
                y < 0:   (x - (y >>> i), y + (x >>> i), z - a[i])
    rotation:   z >= 0:  (x - (y >>> i), y + (x >>> i), z - a[i])
                z < 0:   (x + (y >>> i), y - (x >>> i), z + a[i])

The angles of the axis come from two vectoring runs::

    phi:     (x, y, z) = (16 * v[2], 16 * v[3], 0)
             if x < 0 and y >= 0:  (x, y, z) = (y, -x, 65536)
             if x < 0 and y < 0:   (x, y, z) = (-y, x, -65536)
             vectoring; phi = z, rho = x
    2theta:  (x, y, z) = ((v[1] * 107922) >>> 12, rho, 0)
             vectoring; theta = z >>> 1

107922 is the CORDIC gain (1.6467602) times 65536, which puts ``v[1]`` on the
scale of ``rho``. The cosine and sine of an angle ``alpha`` come from one
rotation run, started at ``(636751, 0, alpha)`` when ``|alpha| <= 65536``,
at ``(0, 636751, alpha - 65536)`` when ``alpha > 65536`` and at
``(0, -636751, alpha + 65536)`` when ``alpha < -65536``. 636751 is 2^20
divided by the gain, so the run ends at ``cos(alpha)`` and ``sin(alpha)``
times 2^20, and the results are ``C(alpha) = (x + 8) >>> 4`` and
``S(alpha) = (y + 8) >>> 4`` (18 bits, 65536 is 1.0). The seed is::

    seed_cos  = C(theta)
    seed_xy_i = (S(theta) * C(phi) + 32768) >>> 16
    seed_xy_q = -((S(theta) * S(phi) + 32768) >>> 16)

so ``hxy0 = sin theta exp(-j phi)`` and ``hyx0 = -sin theta exp(j phi)``.
A block sent through the Jones matrix with columns
``(cos theta, sin theta exp(j phi))`` and
``(-sin theta exp(-j phi), cos theta)`` leaves the seeded equalizer as the
sent pair up to a common phase when ``theta <= 45`` degrees. Otherwise it
leaves exchanged, each polarization with its own phase, because the sign of
the axis cannot be told from the covariance. The estimate from 1,024
symbols carries a statistical error of a few degrees, and clipping at the
7-bit limits biases it when the rotation mixes the polarizations strongly.

Seed timing
~~~~~~~~~~~

The engine runs a fixed schedule, so every seed takes the same time, a
fallback included. It finishes 3,582 cycles after the cycle in which the
last capture sample is presented at the port. ``SEED_TRACE_MIN`` and
``SEED_GAP_MIN`` are taken when ``START`` is executed, so a write during
capture or seed applies from the next seed on.

Stepping B
----------

Stepping B is stepping A with two changes: the cross taps take half the
step in tracking, and ``CTRL.PRE_DEROT`` sends the symbols out before
derotation. Every other rule of this specification holds for both
steppings. The reference model selects the stepping with its ``stepping``
option, ``"A"`` by default.

Cross step in tracking
~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Step codes
   :header-rows: 1

   * - state
     - diagonal taps (``hxx0``, ``hxx1``, ``hyy0``, ``hyy1``)
     - cross taps (``hxy0``, ``hxy1``, ``hyx0``, ``hyx1``)
   * - acquisition, both steppings
     - ``STEP.ACQ``
     - ``STEP.ACQ``
   * - tracking, stepping A
     - ``STEP.TRK``
     - ``STEP.TRK``
   * - tracking, stepping B
     - ``STEP.TRK``
     - ``STEP.TRK + 1``

Each tap is updated by the rule of the Accumulate section with its group's
code as ``k``. For a cross tap in tracking ``k = STEP.TRK + 1`` (1 to 16),
so::

    rnd = bit k-1 of g
    h   = sat18(h - ((g >>> k) + rnd))

A cross tap in tracking therefore takes a step of ``2^-(7+STEP.TRK)``, half
the step that stepping A gives it from the same state and gradient, with the
same rounded shift. ``STEP.TRK`` = 15 gives the largest cross code, 16, with
``rnd`` taken from bit 15 of ``g``. The code is read in cycle ``c + 11`` as
the section Which symbols update gives, and the error type, the loop timing
and the acquisition are the same as in stepping A.

Symbols before derotation
~~~~~~~~~~~~~~~~~~~~~~~~~

With ``CTRL.PRE_DEROT`` clear, ``sym_data`` carries the derotated symbols
of the Derotator section. With the bit set, the derotator uses phase 0
(fine index 0 and quadrant 0, whose table entry is ``c = 128``,
``s = 0``) in place of the decided phase, so a symbol with equalized value
``u`` leaves the block as::

    out = sat(rot(u, 0), 63) = sat(u, 63)      (I and Q separately)

The output saturation maps -64 to -63 and leaves every other value as it
is. Because the butterfly FIR already limits ``u`` to -63 to 63,
``sym_data`` carries exactly the equalized values ``x_out`` and ``y_out``
of each symbol. ``sym_valid``, the symbol order, the output latency of 15
cycles, the phase decisions, the ``PHASE`` register and the tap updates
are the same with the bit set or clear, and ``sym_data`` is 0 while
``sym_valid`` is low in both cases.

Every ``CTRL`` write sets ``PRE_DEROT`` to bit 8 of its data, as it does
``FREEZE`` and ``KEEP_TAPS``. This holds for a write that carries ``START``
or ``CR_RESTART`` too, while the start and the restart themselves leave
the bit unchanged. Let the core execute the write in ``clk`` cycle ``w``.
The symbols of every output cycle (``sym_valid`` high) from cycle ``w + 7``
on carry the new setting, and those of every earlier output cycle the old
one. The setting is
taken as a symbol enters the derotator, so a symbol is never mixed, and the
four symbols of one output cycle are always in the same form. The core
executes a write in a cycle after ``reg_req`` rises and no later than the
cycle in which ``reg_ack`` rises, which bounds ``w``.

.. list-table:: ``PRE_DEROT`` across resets and commands
   :header-rows: 1

   * - event
     - outcome
   * - ``rst_n`` low
     - the bit is cleared, also when it was set, and reads 0, so the symbols
       are derotated until a ``CTRL`` write sets it again
   * - ``reg_rst_n`` low alone
     - the bit keeps its value; a write executed before the reset stands,
       and one not yet executed is dropped
   * - ``START``, ``CR_RESTART``
     - the command leaves the bit as it is, and the ``CTRL`` write that
       carries it sets the bit to its bit 8 like any other write
   * - a change of state (capture, seed, acquisition, tracking)
     - the bit keeps its value
   * - ``CTRL`` write open when ``rst_n`` is asserted
     - as the Resets table gives for any write: a write acknowledged
       before the reset is cleared by it, and any other write has either no
       effect, so the bit reads 0, or is executed after the reset and sets
       the bit to its bit 8

Stepping C
----------

Stepping C is stepping B with two new reset values, so that software can
start the block with ``WINDOW`` and ``ACQ_LEN`` left at reset. Every other
rule, register and reset value of stepping B holds, the cross step and
``PRE_DEROT`` included. The reference model gives stepping C with its
``stepping`` option ``"C"``, and its ``reset_settings("C")`` gives the
settings of a block with every register at its stepping C reset value.

.. list-table:: Reset values that differ
   :header-rows: 1

   * - register
     - steppings A and B
     - stepping C
     - ``reg_rdata`` after reset in stepping C
   * - ``WINDOW``
     - 32
     - 40
     - ``0x00000028``
   * - ``ACQ_LEN``
     - 2048
     - 4096
     - ``0x00001000``

The values are loaded by ``rst_n`` and read back as the table gives until
the register is written. ``reg_rst_n`` alone leaves them as they are, as it
does every register. A write behaves as in stepping B, so software that
writes both registers before ``START`` sees the same block in steppings B
and C.

Start with both registers at reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ``START`` after ``rst_n``, with neither register written and with
``FREEZE`` and ``KEEP_TAPS`` clear, runs through capture and seed into
acquisition as the Control section gives, with ``W`` = 40 and ``ACQ_LEN`` =
4096. With the start order of that section, and samples flowing without a
gap from the first cycle in which ``STATUS`` shows acquisition (valid cycle
0), the run is as follows:

- The carrier-recovery start on entry to acquisition latches ``W`` = 40.
  Symbols 0 to 18 of each slice get no phase, and the first output symbol
  of each slice is symbol 19, which appears 15 cycles after symbol 59 is
  presented. Every later symbol ``j`` appears 15 cycles after symbol
  ``j + 40`` is presented.
- The slot 1 symbols of valid cycles 0 to 4,095 are judged in acquisition,
  with the CMA error and ``STEP.ACQ`` for every tap. From valid cycle 4,096
  on they are judged in tracking, with the radius-directed error,
  ``STEP.TRK`` for the diagonal taps and ``STEP.TRK + 1`` for the cross
  taps. The state becomes tracking after the 4,096th judged symbol, as the
  section Which symbols update gives, and ``STATUS.STATE`` then reads 4.
- A ``CR_RESTART`` without a write of ``WINDOW`` starts again with
  ``W`` = 40.

The capture and the seed take the same 1,024 valid cycles and the same time
as in stepping B. Stepping B from the same stimulus, with ``W`` = 32 and
``ACQ_LEN`` = 2048, gives its first output 12 cycles earlier and enters
tracking at valid cycle 2,048.

Stepping D
----------

Stepping D has stepping C's function exactly: every rule, register, reset
value and latency of stepping C holds, and every port carries the same
value as in stepping C in every cycle after both resets, ``sym_data`` and
``reg_rdata`` also while their valid or acknowledge is low. ``scan_out``,
which the RTL ties low, follows the chains of the layout in both
steppings. The reference model and the testbench take stepping D as
stepping C (``stepping`` ``"C"``, ``+stepping=C``), and stepping D's run
list is stepping C's.

Stepping E
----------

Stepping E mends five faults of steppings A to D at the block's ports. Every
other rule, register, reset value and latency of stepping D holds. The
sections above state stepping E's behaviour, and the table below gives what
steppings A to D do instead. The reference model gives stepping E with its
``stepping`` option ``"E"``. Stepping E changes no register, so the
testbench runs a stepping E case as stepping C when the case leaves
``WINDOW`` and ``ACQ_LEN`` at reset and as stepping B when it writes them.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - rule
     - stepping E
     - steppings A to D
   * - polarization phase difference (Polarization phase difference,
       Gradient)
     - only pairs with both values on the inner or outer ring give
       ``dphi``, and the gradient takes the term's whole product
     - every pair gives ``dphi`` by the quarter-turn reduction, and the term
       is shifted right by 4. With 16QAM a difference between 20 and 44
       degrees is held near 28 to 37 degrees, so a channel whose seed is left
       exchanged is not corrected
   * - ``START`` against the seed engine (Registers, Control)
     - a ``START`` ends the seed engine's run, also with ``KEEP_TAPS``, and
       no seed load or state change of that run acts after it
     - in the cycle after a ``START`` the control still takes the old run's
       outputs. A ``START`` in the seed state shows the seed state from then
       on, also through the new capture, and one executed in the cycle before
       the seed load is followed by that load and by acquisition, with no
       capture. A ``START`` with ``KEEP_TAPS`` does not stop the engine,
       which goes on counting valid samples and runs its seed unseen
   * - acquisition count (Which symbols update, Registers)
     - the count, the error type, the end of acquisition and the state
       change together
     - the count is cleared a cycle after the state changes, so the first
       symbol judged after a ``START`` with ``KEEP_TAPS`` takes the old
       count: after a finished acquisition it is a tracking one, otherwise it
       takes the CMA error without being counted. The end of acquisition
       reaches the state two cycles after the count, a ``START`` in the cycle
       after the ``ACQ_LEN``-th symbol is followed by tracking, and a larger
       ``ACQ_LEN`` written in that cycle gives one more CMA symbol
   * - samples of the seed state (Carrier-recovery start)
     - ignored by the slices and the tap update engine
     - the windows of the start at the end of the seed begin with the symbol
       presented 6 cycles before the load, and the 7 symbols of the last seed
       cycles are equalized with the taps of before the seed, enter the first
       window sums and are judged for updates of the seed taps. The start
       order of the Control section, which holds ``samp_valid`` low in the
       seed state, hides this
   * - ``reg_ack`` after a short ``reg_rst_n`` pulse (Resets)
     - 0 from the first rising edge of ``reg_clk`` after ``reg_rst_n`` falls
     - 0 from the second rising edge, so after a pulse shorter than a
       ``reg_clk`` cycle the acknowledge of the transfer open at the reset
       can show at the first edge, with its read data
   * - requests raised after ``rst_n`` falls (Resets, Transfer)
     - held until the core has left reset, then executed once. A request
       open at the reset is acknowledged within 12 ``reg_clk`` cycles of
       ``rst_n`` rising, and within 16 when ``rst_n`` is asserted again
       before the register port has left the previous reset
     - passed on to the core in reset for about three ``reg_clk`` edges
       after ``rst_n`` falls, and acknowledged with read data 0 and no
       effect, which after a short pulse includes requests raised in the
       first cycles after ``rst_n`` rises
