PDCR test plan
==============

The top-level testbench ``pdcr_tb`` (``tb/pdcr_tb.sv``) is written from the
interface specification alone and checks ``pdcr_top`` at its ports. It plays
the generated cases in ``tests/cases`` (stimulus, capture block, expected
outputs, taps, registers and status, all from the reference model) and adds
register and reset sequences of its own. Every run is selected by
``+test=NAME``, takes the clock period from ``+period_ns`` (``reg_clk`` runs
at 10 ns on a phase off the ``clk`` grid), ends with ``BENCH PASS`` or
``BENCH FAIL``, and has a watchdog. The bench does not reach inside the
design, so the same runs serve the RTL and the netlists.

Case runs
---------

A case run follows the start order of the specification (Control). With
``samp_valid`` low, the bench writes ``WINDOW``, ``STEP``, ``ACQ_LEN``, the
seed thresholds, the taps when the case keeps them, and ``CTRL``, then
``START``. It waits for capture, presents the 1,024 capture cycles, and polls
``STATUS`` through the seed. It then reads the 16 tap registers and compares
them with the seed (or with the written taps), plays the stream cycle by
cycle, and compares every valid output cycle with the model in order. After
the stream it holds the samples for 60 cycles and compares the taps,
``PHASE``, ``STATUS`` and the number of output cycles.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - run
     - what it checks
     - specification
   * - ``workload``
     - case ``workload_tracking``: 3,000 cycles of continuous input through
       acquisition into tracking. Prints ``FIGURE symbols_per_cycle``, output
       symbols over the cycles from the first to the last output after
       ``STATUS`` first shows tracking, and fails below 4.0. Its activity
       gives the power figure.
     - Output order and latency
   * - ``valid_gaps``
     - random idle cycles and two long gaps, with the output latency counted
       in valid symbols
     - Output order and latency
   * - ``seed_jones_30``
     - the seed of a 30 degree Jones rotation, then acquisition and tracking
     - Stokes seed, Seed algorithm
   * - ``seed_zero_capture``
     - a zero capture block: identity taps, ``STATUS.SEED_FALLBACK`` right
       after the seed and at the end
     - Stokes seed, Degenerate blocks
   * - ``quadrant_wraps``
     - carrier drift of about 2.5 turns, so the unwrap passes every quadrant
     - Windows, Derotator
   * - ``restart_window_change``
     - ``CR_RESTART`` in tracking with samples flowing and ``WINDOW`` changed
       from 40 to 24 during the stream (see below)
     - Carrier-recovery start
   * - ``window60_high_noise``
     - W = 60 with high noise and a stretch of zero samples that drives every
       window sum to full scale
     - Windows
   * - ``minimum_every_quadrant``
     - inputs at -64 in every component and derotated values at -64 in every
       quadrant, ``ACQ_LEN`` = 0
     - Number formats, Derotator, Which symbols update
   * - ``largest_step_code``
     - step code 15 in acquisition and tracking
     - Accumulate
   * - ``registers``
     - every address after reset, read-back of every field with all ones,
       zeros and patterns, reserved bits and addresses, ignored ``WINDOW``
       values (judged on bits 5 to 0 only), ``START`` and ``CR_RESTART`` reading 0, ``CR_RESTART`` ignored
       in idle and capture, tap writes with sign extension, ``START`` with
       ``KEEP_TAPS`` in the same write, ``ACQ_LEN`` = 0 giving tracking
     - Registers, Control
   * - ``core_reset``
     - ``rst_n`` alone, with case ``keep_taps_freeze`` (see below), then the
       whole case from a new start
     - Resets
   * - ``port_reset``
     - ``reg_rst_n`` alone, with case ``seed_jones_30`` (see below), whose
       stream must match the model throughout
     - Resets, Seed timing

Checks in every run
-------------------

The output monitor samples the ports on the falling edge of ``clk``. It
starts when ``rst_n`` has been low for six ``reg_clk`` cycles, and after any
later assertion of ``rst_n`` it skips the cycles up to the second rising edge
of ``clk``, from which the core is in reset. In every cycle ``sym_valid`` must
be 0 or 1, and ``sym_data`` must be 0 while ``sym_valid`` is low. A valid
output outside a case stream, or beyond the expected count, fails. Output
``n`` of a start must appear exactly 15 cycles after the valid input cycle
of symbol ``W/2 - 1 + n + W`` of that start, so an early or late first output
fails as well as a wrong one.

The register master is four-phase, with the address and data held while
``reg_req`` is high. Between transfers it leaves a ``START`` write on the
bus, so that a transfer executed without a request shows. Each transfer must
be acknowledged within 12 ``reg_clk`` cycles, also in the first cycle after a
reset ends. Only a request open while a reset pin is low may wait longer, up
to 64 cycles. A write must return ``reg_rdata`` 0. The monitor fails on
``reg_rdata`` other than 0 while ``reg_ack`` is low, on ``reg_ack`` rising with
no request or twice for one request, on ``reg_ack`` rising from the fifth
rising edge of ``reg_clk`` of a core reset, and on ``reg_ack`` high from the
second rising edge of a port reset.

After a capture the seed must last exactly 3,582 cycles. A ``STATUS`` read
acknowledged 2 or more cycles before the end must show the seed, and one
raised 2 or more cycles after it must show acquisition or tracking.

Restart alignment
-----------------

The bench raises the ``CR_RESTART`` write when the stream reaches cycle
``r0`` of the case. The first stream cycle ``L`` at or after ``r0`` in which
``sym_valid`` reads 0 fixes the cycle the port chose, ``f = L - 11``, and the
restart candidate ``k = L - 3 - r0``. ``k`` must lie within the case's
candidates, exactly ``N - K + 1 + k`` outputs of the old windows must come
before ``L``, and the outputs from ``L`` on are compared with
``restart_k.hex``, their latency counted from the first symbol presented in
cycle ``f``. Because ``f`` is 6 cycles before the cycle in which the core
executes the write, ``L`` must lie at least 6 cycles after the request was
raised and at most 5 cycles after the acknowledge was seen.

Reset sequences
---------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - event
     - expected outcome
   * - power-on, ``rst_n`` released last, write raised in the first
       ``reg_clk`` cycle after
     - executed once the core leaves reset (``core_reset``)
   * - power-on, ``reg_rst_n`` released last, write raised in the first
       cycle after
     - executed (``port_reset``)
   * - ``rst_n`` asserted for 200 cycles in mid-stream, 2 ns after a
       ``STEP`` write is raised
     - one acknowledge after the reset, ``STEP`` either the reset value or
       the written one; every other register, the taps and ``STATUS`` at
       reset values, and no output while samples keep coming
   * - ``rst_n`` asserted 2 ns after a read of ``WINDOW`` is raised
     - the read returns 0 or the reset value 32
   * - write raised while ``rst_n`` is low
     - no acknowledge during the reset, then executed
   * - write raised in the first cycle after ``rst_n`` ends
     - executed
   * - ``rst_n`` pulses of one cycle and of 0.3 ns after an odd number of
       transfers ending with ``START``
     - core idle with reset values, not capturing, silent while samples come
   * - ``reg_rst_n`` asserted in mid-stream 2 ns after a ``WINDOW`` write is
       raised, and later during a read
     - ``WINDOW`` holds the old or the written value on two reads, no
       acknowledge comes without a request, and the stream matches the model
   * - 2 ns ``reg_rst_n`` pulse in mid-stream after an odd number of transfers
     - state unchanged, registers kept, stream matches the model
   * - 1 ns ``reg_rst_n`` pulse halfway through a capture after an odd number
       of transfers ending with ``START``
     - the capture is not restarted, and the seed matches the model
   * - seed thresholds written during capture with values that would force a
       fallback, and valid samples during the seed
     - no effect on the seed in progress

Stepping B runs
---------------

Stepping B has a run list of its own, so that stepping A's list stays as it
is. A stepping B case (name beginning with ``b_``) carries its stepping and
its ``PRE_DEROT`` settings in ``config.hex``, and the bench follows them: the
``CTRL`` writes before and with ``START`` carry the case's bit 8, ``CTRL``
must read back that value after ``START`` and the last written value at the
end, and the writes while symbols flow are raised when the stream reaches
the case's lines. ``+stepping=B`` makes the register runs expect ``CTRL`` bit
8 to read back as written. Without it, the ``registers`` run writes all ones
to ``CTRL`` and expects bit 8 to read 0, as stepping A requires.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - run
     - what it checks
     - specification
   * - ``b_cross_half_step``
     - case ``b_cross_half_step``: tracking at ``STEP.TRK`` = 8 with cross
       taps that move, every output and the taps at the end against the model
       of stepping B. Fails on stepping A, whose cross taps take the full step
     - Stepping B, Cross step in tracking
   * - ``b_cross_largest_code``
     - case ``b_cross_largest_code``: ``STEP.TRK`` = 15, so the cross code is
       16, checked as above
     - Stepping B, Cross step in tracking
   * - ``b_pre_derotation``
     - case ``b_pre_derotation``: ``PRE_DEROT`` set before ``START``, every
       output equal to the model's symbols before derotation, ``CTRL``
       reading ``0x108`` after ``START`` and at the end
     - Stepping B, Symbols before derotation
   * - ``b_pre_derotation_switch``
     - case ``b_pre_derotation_switch``: ``PRE_DEROT`` written to 1 and later
       to 0 while symbols flow. Every output matches one form as a whole, the
       form changes exactly once per write, and the change lies where the
       specification puts it (see below)
     - Stepping B, Symbols before derotation
   * - ``b_pre_derotation_acquisition``
     - case ``b_pre_derotation_acquisition``: every output before
       derotation, in a run that stays in acquisition, so that it checks
       ``PRE_DEROT`` without the cross step and serves ECO 2's own list
     - Stepping B, Symbols before derotation
   * - ``b_seeded_tracking``
     - case ``b_seeded_tracking``: a start that seeds the taps from the
       capture, acquisition and tracking with the cross taps at half step,
       so that the seed engine runs in stepping B and in ECO 1 alone.
       Checked as ``b_cross_half_step``
     - Stepping B, Cross step in tracking; Stokes seed
   * - ``b_valid_gaps``
     - case ``b_valid_gaps``: the cross taps at half step with idle cycles
       among the valid ones (30% at random and a gap of 60 cycles), so that
       decided phases wait in the slices' phase queues across idle cycles.
       Checked as ``b_cross_half_step``
     - Stepping B, Cross step in tracking; Output order and latency
   * - ``b_angle_threshold``
     - case ``b_angle_threshold``: symbol pairs whose phase difference lies
       exactly on its first threshold (see below), checked as
       ``b_cross_half_step``
     - Polarization phase difference; Stepping B, Cross step in tracking
   * - ``b_ctrl_bit8_reset``
     - the bit across resets, commands and state changes (see below), with
       case ``b_pre_derotation`` played once with the bit set and once, after
       ``rst_n``, with it clear
     - Stepping B, ``PRE_DEROT`` across resets and commands
   * - ``workload`` with ``+case=b_cross_half_step``
     - the throughput figure of stepping B, as the ``workload`` run
     - Output order and latency
   * - ``registers`` with ``+stepping=B``
     - the ``registers`` run with ``CTRL`` bit 8 read and write
     - Registers
   * - ``core_reset`` with ``+stepping=B``
     - the ``core_reset`` run unchanged. Its case freezes the taps, so it
       gives the same results in both steppings
     - Resets
   * - ``port_reset`` with ``+case=b_cross_half_step``
     - the ``port_reset`` run over a stepping B case. The case keeps its
       taps, so the capture after ``START`` is not repeated
     - Resets

The case ``b_angle_threshold`` has a channel without noise or rotation and
writes the accumulators of ``hxx0`` and ``hyy0`` as 256 times (202, 168) and
(198, 152), with every other tap 0. These taps turn x by 39.7 degrees at a
gain of 1.026 and y by 37.5 degrees at 0.975, so that 48 of the 256 pairs of
sent points give
``1024 * |b| = 50 * a``, where the comparison with the first threshold must
count the step. The written taps equalize the 13 cycles before the first
update arrives, and five of the symbols judged in them are such pairs.
``ACQ_LEN`` = 13 with ``STEP.ACQ`` = 5 makes one step of ``dphi`` change the
update of ``hxx0`` and ``hyy0``, so a comparison judged the other way
shows in the taps and outputs that follow. Thirteen updates at code 5 are
too few for the loop to become unstable, and tracking runs at code 8. The
case generator reruns the case with those ties counted the other way and
fails unless output lines change, so a new seed or model cannot lose the
ties unnoticed.

Each output line of a case with ``PRE_DEROT`` matches either ``expect.hex``
(derotated) or ``expect_pre.hex`` (before derotation). A line that matches
neither fails, and the message says when its parts follow both forms, since
every symbol must be wholly in one form. A line in the new form before the
bench issues the write fails at once. For each write the bench keeps the
``clk`` cycle in which ``reg_req`` rose, the cycle in which ``reg_ack`` rose,
and the last output cycle in the old form and the first in the new. The
write executes in a cycle ``w`` after the request and no later than the
acknowledge, and the outputs from ``w + 7`` on carry the new form, so the run
fails unless some such ``w`` lies between the last old output minus 6 and the
first new output minus 7.

.. list-table:: ``b_ctrl_bit8_reset``
   :header-rows: 1
   :widths: 40 60

   * - event
     - expected outcome
   * - power-on
     - every register at its reset value, ``CTRL`` 0
   * - ``CTRL`` written with ``0x100``, 0, ``0x100``
     - read back as written
   * - ``reg_rst_n`` alone, then a write of 0 open at ``reg_rst_n``
     - bit 8 kept through the reset. The open write stands or is dropped, and
       two reads agree
   * - ``START`` from idle with bit 8 set, capture and seed of case
       ``seed_jones_30``
     - ``CTRL`` reads ``0x100`` in capture and after the seed, and the seed
       taps match the model
   * - ``rst_n`` with the bit set
     - every register at its reset value, ``CTRL`` 0
   * - case ``b_pre_derotation``
     - as the ``b_pre_derotation`` run
   * - ``CR_RESTART`` in tracking, then ``START`` with ``KEEP_TAPS``, both
       with bit 8 set
     - ``CTRL`` reads ``0x108`` after each, ``PHASE`` keeps its phase with
       bit 8 clear, ``STATUS`` shows tracking and then acquisition
   * - ``rst_n`` asserted 2 ns after a ``CTRL`` write of ``0x100`` is raised
     - acknowledged once, ``CTRL`` then reads 0 or ``0x100``, idle
   * - ``rst_n`` with the bit set, then case ``b_pre_derotation`` started with
       bit 8 clear
     - ``CTRL`` reads 0 after the reset, and every output is derotated

Stepping C runs
---------------

Stepping C resets ``WINDOW`` to 40 and ``ACQ_LEN`` to 4096 (interface
specification, Stepping C). ``+stepping=C`` makes the register and reset
runs expect those reset values, and a stepping C case (``config.hex``
word 0 equal to ``0xc``) is played with ``WINDOW`` and ``ACQ_LEN`` left at
reset: the bench reads both back before ``START`` and writes only
``STEP``. The bench refuses a stepping C case whose window or acquisition
length is not stepping C's reset value, or which has a restart, since a
restart writes ``WINDOW``. The list ``tb/stepping_c_runs.txt`` has 12 runs:
stepping B's list with ``+stepping=C`` on the register and reset runs, and
the case run below. Four of them fail on stepping B's RTL and pass on
stepping C's (``make bench-c``, which plays the list on both).

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - run
     - what it checks
     - specification
   * - ``registers`` with ``+stepping=C``
     - every register's reset value, read back after power-on and after
       ``reg_rst_n`` alone, ``WINDOW`` = 40 and ``ACQ_LEN`` = 4096 among them
     - Stepping C; Registers
   * - ``core_reset`` with ``+stepping=C``
     - ``WINDOW`` and ``ACQ_LEN`` back at 40 and 4096 after ``rst_n`` in the
       middle of a run, and open reads during the reset give 0 or the reset
       value
     - Stepping C; Resets
   * - ``b_ctrl_bit8_reset`` with ``+stepping=C``
     - the ``CTRL`` bit 8 reset run, whose register reads after each reset
       expect stepping C's reset values
     - Stepping C; Stepping B, Symbols before derotation
   * - ``c_start_from_reset``
     - case ``c_start_from_reset``: ``START`` straight after both resets
       with ``WINDOW`` and ``ACQ_LEN`` at reset, acquisition for 4,096
       cycles and then tracking, every output against the model. The
       generator writes the case only if stepping B's reset values
       (32 and 2048) change its outputs
     - Stepping C; Control

Stepping E runs
---------------

Stepping E changes the differential-phase term, so every case with adapting
taps has other outputs. Its list ``tb/stepping_e_runs.txt`` plays stepping
D's twelve runs on stepping E cases (``e_*``), which the generator writes
with the model's stepping E, and adds the case ``e_differential_phase`` to
the run of ``e_valid_gaps``. ``b_ctrl_bit8_reset`` also reads
``seed_jones_30``, for its capture and seed taps alone, which the term does
not change. On stepping D's RTL ten of the twelve runs fail; ``registers``
and ``core_reset`` do not adapt taps and pass on both.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - run
     - what it checks
     - specification
   * - ``e_valid_gaps`` then ``e_differential_phase``
     - identity taps of 62,000 with ``START`` and ``KEEP_TAPS``, ``STEP`` at
       reset, ``ACQ_LEN`` 60,000, 12,000 cycles of 16QAM whose y lags x by 38
       degrees, every output against the model. The generator writes the case
       only if every symbol of its last 4,000 output lines is decided right
       and the estimate of steppings A to D leaves at least 10% of them
       wrong
     - Polarization phase difference; Gradient

The five faults that stepping E mends are also checked at the ports by three
benches of their own, which need no case: ``pdcr_dpc_tb``,
``pdcr_control_tb`` and ``pdcr_reset_tb`` (``tb/pdcr_*_tb.sv``, runs in
``tb/pdcr_*_runs.txt``). Each run ends with ``BENCH PASS`` or ``BENCH FAIL``,
and ``make tests-e`` plays every run on stepping E's RTL, where it must pass,
and on stepping D's, where it must fail.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - run
     - what it checks
     - specification
   * - ``pdcr_dpc_tb`` ``lag_34``, ``lag_37``, ``lag_40``, ``lead_38``
     - identity taps, ``START`` with ``KEEP_TAPS``, 16,000 cycles of 16QAM
       from the bench's own channel with y lagging (or leading) x by 34 to 40
       degrees, ``lag_37`` after a 6 degree lag. Over the last 4,000 output
       cycles the phase difference of the outputs must lie within 5 degrees
       of a quarter turn and each polarization's symbol error rate must be at
       most 0.002, with a quarter turn of its own allowed
     - Polarization phase difference; Output order and latency
   * - ``pdcr_control_tb`` ``start_in_seed``, ``start_at_seed_end``,
       ``start_after_cut``
     - a ``START`` in the seed state, at the seed load, and at or before the
       end of the seed schedule of a capture that a ``START`` with
       ``KEEP_TAPS`` cut: ``STATUS`` must show capture, a new capture must
       follow with the thresholds written for it, and the taps must keep
       their values
     - Control; Registers
   * - ``pdcr_control_tb`` ``first_symbol``, ``start_at_acquisition_end``,
       ``length_write_at_end``
     - the first symbol and the count of an acquisition after a ``START``
       with ``KEEP_TAPS`` from tracking, from acquisition and after
       ``ACQ_LEN`` was raised, a ``START`` and an ``ACQ_LEN`` write just
       after the last acquisition symbol. Symbols before derotation, x equal
       to y on the 16QAM grid, ``STEP.ACQ`` 2 and ``STEP.TRK`` 15, every
       output and the taps against the bench's own model of the tap engine
     - Which symbols update; Registers
   * - ``pdcr_control_tb`` ``seed_end_windows``
     - samples on every cycle through capture, seed and acquisition give the
       same outputs, in the same cycles after the load, as the same samples
       with ``samp_valid`` low in the seed state
     - Carrier-recovery start; Control
   * - ``pdcr_reset_tb`` ``port_pulse``
     - a read open for 2 to 7 ``reg_clk`` cycles, a ``reg_rst_n`` pulse of
       0.1 to 0.4 ns before the next edge, and a read of ``WINDOW`` raised at
       that edge: no transfer may be answered by the old acknowledge or lost
     - Resets
   * - ``pdcr_reset_tb`` ``core_pulse``, ``core_reset``
     - a write of ``WINDOW`` raised at the first ``reg_clk`` edge after a
       ``rst_n`` pulse of 0.1 to 6 ns at 16 phases, and after ``rst_n`` falls
       in a reset of 100 ns to 2 us: every write must be executed and read
       back
     - Resets; Transfer
   * - ``pdcr_reset_tb`` ``port_release`` at ``clk`` periods of 25 and
       45 ns
     - a read open across a ``reg_rst_n`` pulse of 0.1 ns to several
       hundred ns at 8 phases, and a read or write of ``WINDOW`` raised at
       the first edge after it: the open read's acknowledge must not show,
       and the new request must be acknowledged within 12 ``reg_clk``
       cycles plus 9 ``clk`` cycles
     - Resets; Transfer
   * - ``pdcr_reset_tb`` ``core_raised`` at ``clk`` periods of 10 and 50 ns
     - requests raised while ``rst_n`` is low: none may be acknowledged
       before the core has left reset, and each must be executed once after
       it
     - Resets; Transfer

A request cannot be placed on a chosen ``clk`` cycle, so the control runs
sweep the stream one cycle a round against the ``reg_clk`` grid, and each
check allows any execution cycle from the rise of ``reg_req`` to that of
``reg_ack``. The critical cycle is met in 1 to 3 of 24 rounds a run, and a
port whose crossing took about five cycles more or less than this one would
need the sweeps aimed anew. The reset runs at the functional clock assert
an acknowledge within 12 ``reg_clk`` cycles of ``rst_n`` rising, the
Resets section's bound for a single reset. ``port_release``
catches a port reset released two edges early only at some ``clk`` periods
(25 and 45 ns among those tried, with 1 to 3 edges to spare), since at the
functional clock such a port still meets the 12-cycle bound.

The bounds for an ``rst_n`` asserted again before the register port has
left the previous reset (Transfer; Resets) have a bench of their own,
``pdcr_reset_twice_tb`` (runs in ``tb/pdcr_reset_twice_runs.txt``), at the
functional clock. Each trial resets the core, releases it, and pulses
``rst_n`` again (once, or two or three times in ``chain``); at the first
``reg_clk`` edge after the last pulse the master raises a write of
``WINDOW`` that must be executed and read back, be acknowledged at most 15
``reg_clk`` cycles after ``reg_req`` and at most 16 after ``rst_n`` last
rises. Each run prints how many trials were acknowledged at each edge after
``rst_n`` rose, and fails unless some trial comes later than a single
reset's 12 cycles, so that it shows the case was reached. ``make
tests-e-twice`` plays every run on stepping E's RTL, where it must pass, and
the first run again with both bounds one cycle tighter, where it must fail.
The bench judges bounds that steppings A to D do not have, so it is not
among the port tests of the faults; on stepping D's RTL four of its runs
fail on writes that are acknowledged and lost.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - run
     - what it checks
     - specification
   * - ``second``
     - a reset of 50 to 60 ns, then a pulse of 0.1 to 9 ns that begins 0 to
       60 ns after the release, in steps of 0.05 ns up to 6 ns and 0.5 ns
       beyond, at 28 release phases
     - Transfer; Resets
   * - ``short_first``
     - the same after a first pulse of 0.1, 2.3 or 8.7 ns, the second
       beginning 0 to 40 ns after it
     - Transfer; Resets
   * - ``chain``
     - two or three pulses of 0.1 to 0.8 ns after a reset of 50 to 60 ns,
       each beginning 0 to 6 ns after the previous one ends
     - Transfer; Resets
   * - ``open``
     - a read raised at the first edge after the first release and held
       across a pulse that begins 0 to 45 ns after it: acknowledged at most
       16 cycles after ``rst_n`` last rises, with read data 0 or the reset
       value
     - Resets
   * - ``power_up``
     - both resets, ``reg_rst_n`` released 0 to 21 ns before ``rst_n``,
       then an ``rst_n`` pulse of 0.1 to 9 ns that begins 0 to 60 ns after
       ``rst_n`` rises, among them a 2.7 ns pulse 35 ns after an ``rst_n``
       released 13 ns after ``reg_rst_n``
     - Transfer; Resets

Running the bench
-----------------

Sign-off builds the bench with Verilator (``--binary --timing``) and runs it
from the project root once per entry of ``plusargs`` in ``design.json``. The
same file runs unchanged in the four-state simulator. A run for a single case
can be started with ``+test=CASE`` for any directory of ``tests/cases``.

``+then=NAME`` plays a second test in the same run after the first ends:
both resets are asserted again as at power-on, and the second test takes
its default case, since ``+case=`` applies to the first test only. A run
that plays two tests passes only if both do, and its name is
``FIRST then SECOND``. The sign-off command allows a bench twelve runs, so
stepping B's list (11 runs) and ECO 2's list (12 runs) pair cases this way
and drop none.

Stepping B's runs are listed in ``tb/stepping_b_runs.txt``, one ``plusargs``
entry a line, and are run in the same way on the stepping B copy of the RTL
that ``make stepping-b-rtl`` writes, with ``+period_ns`` added last. On
stepping A's RTL every run of that list fails except ``core_reset``.
