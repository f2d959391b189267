Surviving mutants of the slice
==============================

The mutant check of the partition draws 30 mutants over all modules of
``pdcr_slice`` and 20 more in its control logic, and runs the twelve runs of
the top-level testbench against each. The mutated module stands in for
``pdcr_slice``, so all four slices carry the mutant. The first runs caught 27
of 30 and 18 of 20, which passes the bars, with five survivors:

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - mutant
     - change
     - outcome
   * - 16
     - ``rtl/pdcr_test_phase.v:101``, ``u_test_y.g_phase[7].rotated_i[1]``
       stuck at 1 in ``component > -8'sd32``
     - equivalent, cannot be caught
   * - 20
     - ``rtl/pdcr_test_phase.v:101``, ``u_test_y.g_phase[9].rotated_i[0]``
       inverted in ``component > -8'sd32``
     - caught by ``core_reset`` after the change to ``keep_taps_freeze``
   * - 27
     - ``rtl/pdcr_butterfly_fir.v:64``, ``g_product[0].tap_i[9]`` stuck at 0
       in ``tap_i * sample_q``
     - caught by ``core_reset`` after the change to ``keep_taps_freeze``
   * - 96
     - ``rtl/pdcr_slice.v:148``, ``eq_valid`` stuck at 1
     - not observable at the ports of ``pdcr_top``
   * - 104
     - ``rtl/pdcr_test_phase.v:25``, reset value of ``u_test_y.rotate_valid``
       stuck at 1
     - not observable at the ports of ``pdcr_top``

Sign bit of a tap
-----------------

Mutant 27 clears the sign bit of the real part of ``hxx0`` in the product
with the Q part of ``x0``. Every case started from a seed, identity taps or
written taps with ``cos theta`` real and positive, and adaptation keeps the
taps near their start, so that bit was never set while symbols were checked.
The case ``keep_taps_freeze`` now writes taps that turn the x filter by 153.5
and the y filter by 169.5 degrees. Its ``hxx0`` accumulator is (-55113, 27479),
broadcast as (-216, 107), and the mutant changes nearly every output of the
case::

    ERROR at 10968.576 ns (clk cycle 12352): output 0 at stream cycle 62: expected 8f4670593c5bd917324a6d849bd9, got 9b2a34899a9f9c253a0cad43dfb6
    4403 errors in run core_reset

Slicer at test phase 9
----------------------

Mutant 20 inverts the lowest bit of the rotated I value where the slicer
compares it with -32. That moves the chosen point only for values of -32 and
-31. At -32 both points (-16 and -48) are 16 away, so the squared error stays
256. At -31 the error becomes 17 in place of -15, and the squared error 289 in
place of 225, which adds 2 to the 4-bit distance of that symbol at phase 9.
The window sum of phase 9 then grows by 2 for W symbols, and a decision
changes only if phase 9 was winning by less than 2 in that time. In the old
cases no decision that close had a value of -31 in its window.

With the turned taps of ``keep_taps_freeze`` the x output lies at 63.5 and
the y output at 79.5 degrees, modulo a quarter turn, on either side of the
midpoint of test phases 9 (67.5 degrees) and 10 (75 degrees). The decided
phase is 9 for 769 of the 2,953 outputs and 10 for the rest, and the y
values, 12 degrees from phase 9, give -31 at phase 9 often enough. The case
is 3,000 cycles long, up from 600, to hold enough close decisions. In the
model the mutant changes 16 decisions of the full case, and the run also
sees 4 in the part of the case played before its core reset::

    ERROR at 11832.600 ns (clk cycle 13325): output 973 at stream cycle 1035: expected 4d1b82dd9cf84f0faf9ee8d69714, got 5b3352bddc3bce15b3aec994d59a
    20 errors in run core_reset

The case still meets its purpose checks: the taps hold, and 139 of 11,812
symbols differ from the sent ones (1.2%) with no slip.

Survivors left
--------------

Mutant 16 forces bit 1 of the same comparison at phase 7. Of all 256 values
of the 8-bit rotated value, only -32 turns into a value above -32 (-30), so
the point becomes -16 in place of -48 and the error -16 in place of 16. The
error feeds only its own square, which is 256 either way, so no distance
changes. The proof of the mutant check gives up at its conflict limit,
most likely on the squares::

    Reached local conflict limit (500).

Mutant 96 holds the slice output ``eq_valid`` at 1. Only slice 1 drives a
load with it, the tap engine, which registers it as ``judge_valid`` and
judges a symbol only when ``judge_valid``, ``sample_valid_line[5]`` and the
active state are all 1. Both valid signals are the top's ``samp_valid_q``
delayed by six registers, one through the slice and one inside the tap
engine, so they are equal in every cycle except the first few after a core
reset. In those cycles the state is idle until a ``START`` comes through the
register port, which takes more than six cycles. The mutant therefore never
changes a judged symbol. At the partition ``eq_valid`` is a port, so the
proof cannot set it aside there.

Mutant 104 holds ``rotate_valid`` of the y test-phase array at 1 during reset.
After reset one pulse runs down that valid pipeline with no symbol behind it
and writes and reads the y history RAM once, a few cycles after the release.
The write goes to word 0, since the write address is reset to 0 and advances
only on valid x symbols, and the first valid symbol after the reset writes
word 0 again before any read can reach it (a read of word 0 needs at least W
writes first). The stale read data are replaced by the next valid read before
the window sum or the derotator takes them. No port of the block changes.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - drawn
     - before
     - after
   * - slice, all modules
     - 30
     - 27 (90%)
     - 29 (96.7%)
   * - slice, control logic
     - 20
     - 18 (90%)
     - 18 (90%)
   * - top, all modules
     - 30
     - 30 (100%)
     - 30 (100%)
   * - top, control logic
     - 20
     - 20 (100%)
     - 20 (100%)

Both draws are the same before and after. The runs were
``signoff run signoff/pdcr_slice.toml --only mutants`` (171 s) and
``signoff run signoff/pdcr_top.toml --only mutants`` (646 s), each with four
cores, after ``--only design,bench`` passed with all twelve runs. The longer
case adds 3,603 cycles to the 181,078 of all twelve runs. The runs on the
netlists were not repeated with the new case.
