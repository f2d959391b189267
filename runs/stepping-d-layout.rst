Stepping D's layouts to sign-off (slice-d-1 to slice-d-5, top-d-1 to top-d-10)
==============================================================================

Stepping D's levels are built from its own RTL by stepping A's stage rules
and scripts in ``build/stepping_d``, with the settings under
``flow/stepping_d/`` read after each level's own. The runs below led to
the signed-off pair slice-d-5 and top-d-10. Two runs between top-d-6 and
top-d-9 gave a layout identical to top-d-6 and are left out of the table.

Outline and pins
----------------

slice-d-1 and top-d-1 took stepping C's RTL through stepping A's scripts
unchanged. The floorplan scripts size the slice from its netlist and the
top's spine from its own cells, so the top came out 0.54 um wider than
stepping C's and the pin check failed (218 of 451 pins moved). With the
power patches (slice-d-2, top-d-2) the slice shrank to 97.2 x 71.01 um and
the top to 168.48 x 312.93 um. From slice-d-3 on, stepping D's settings
give the frozen slice core (93.744 um by 255 rows) and spine (50.976 um)::

    PASS  size of pdcr_top: 169.398 by 321.3 um
    PASS  pins of pdcr_top: 451, each with the reference's direction, use, layers and shapes

At the frozen outline the slice's pins spread over the same edge with one
pin more, and the free slot kept for a later pin fell to 0.320 um against
the floorplan check's 0.330 um (top-d-3). Two free slots give 0.524 um
from slice-d-4 on.

The slice's least period
------------------------

slice-d-4 signed off (28 passed, setup +28.3 ps), but top-d-4 over it
failed ``slack`` on the slices' clock pins::

    fail min_period/func/SS: -0.010119 ns (at least 0), u_slice0/clk; 4 of 4 endpoints miss

The slice's slow timing view stated a ``minimum_period`` of 898.9 ps,
while the layout tool's own least period of the same slice was 866.1 ps
and 882.7 ps without common-path credit. Disabling the registers of any
one unit, the clock gates' checks or the SRAMs left the view's figure at
898.9 ps. The same slice built on stepping A's wire estimates in place of
the extraction estimates states 885.4 ps (slice-d-5), as a slice of stepping
C's RTL through stepping A's scripts stated 869.7 ps. The slice therefore
keeps stepping A's estimates, which costs 0.085 mW of clock power against
slice-d-4 (3.069 against 2.984 mW of logic power) and keeps the goal.

Slew behind hold cells and on the scan enable
---------------------------------------------

top-d-4 also failed ``electrical``: 19 pins over 0.32 ns at SS, hold cells
(``HB1xp67``) in front of the phase combiner's sum registers on long
wires from the slices::

    fail slew/func/SS: 19 pins over; worst u_phase.slice_sum[11]$_DFF_P_/D 0.3925 ns (at most 0.32)

A slew repair after the hold repair of the routing stage, with a 25%
margin, took these away (top-d-6) and left 8 pins of the scan enable's
tree, an ``INVx1`` driving seven buffers, at 0.359 ns. In the functional
mode that the stage times the scan enable is held at 0, so no repair saw
its edges, and the layout tool's own extraction read the net within the
limit. A repair limit of 0.27 ns and a repair on the extracted routes
changed nothing there (top-d-9). With the case analysis on ``scan_en`` and
``test_mode`` lifted for that one repair, top-d-10 passed::

    PASS  electrical   13 of 13 items passed
    SIGNOFF PASS pdcr_top_d: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - slice-d-5
     - top-d-10
   * - sign-off
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed (``levels`` over slice-d-5)
   * - setup, hold (sign-off)
     - +22.4 ps, +12.7 ps
     - +28.8 ps, +11.1 ps
   * - logic power, goal
     - 3.069 mW, at most 3.15
     - 6.202 mW, at most 6.88
   * - placed cells, SLVT
     - 17,170, 21.5%
     - 44,574, 17.8%
   * - own registers' clock skew (sign-off)
     - 16.4 ps
     - 35.3 ps
   * - static IR drop
     - 0.37%
     - 0.76%
   * - coverage, mutants
     - 98.6% lines, 96.4% branches; 28 of 30, 18 of 20
     - 97.8% lines, 96.2% branches; 29 of 30, 16 of 20

Flat timing of both levels (``make checks-d``, 10 of 10 passed): setup
+17.6 ps at SS, hold +11.0 ps at FF, insertion 440.5 ps, spread 92.2 ps
over all 13,906 sinks with no common-path credit, 66.3 ps between
registers that exchange data. The block has 113,254 placed cells (4 x
17,170 + 44,574), under stepping C's 119,703.

Scan chains balanced across the levels (top-scan-1)
----------------------------------------------------

A trial on top-d-4's scripts put a segment of 167 of the top's own flops
in front of each slice chain, which took the longest chain from 1,593 to
926 flops; the shift simulation through all sixteen chains and the
floorplan check passed, and stepping A's layouts stayed byte for byte.
The shift-mode paths from the segments into the slices moved the top's
tree about 90 ps later (mean insertion 420 against 330 ps), setup fell
from +30.3 to +11.3 ps, hold repair added about 270 more cells and the
uncredited spread rose to 96.2 ps. The trial was not kept.

Proofs
------

``make equiv-d`` on the signed-off layouts proved the slice's synthesized
and final netlists equal to stepping D's RTL (both EQUIVALENT). The top's
first proof, its synthesized netlist against the RTL with the slices as
black boxes, first ended without an answer, with the registers of the tap
engine's error stage (``u_taps.sample_power``) as suspects
(tools/logs/stepping-d-top-proof.txt).

The cause is the tap engine's slot read, ``sample_slots[56*read_slot +:
56]``, which passes the end of the six slots for read indexes 6 and 7.
The RTL leaves the value open there, as the synthesis warns, and the
proof's reference holds an x for it. With open values counted as every
value (``EQUIV_OPEN_VALUES=every``, the default), the netlist has to
agree with the reference whatever the x holds, which no netlist can in
the states where the index is 6 or 7, and the proof found no relation
between the registers that leaves those states out. Two more runs of the
same job by hand, with the resets named (8 cycles) and then also with
registers that no reset sets chosen after the reset, had used up their
1,800 s budgets.

The proof was then made in parts, all at 64d997e on the layouts of
slice-d-5 and top-d-10, each part also run on a damaged input that it
must refute:

.. list-table::
   :header-rows: 1

   * - part
     - result
     - damaged input
   * - the tap engine's read and write slot indexes stay within 0 to 5 in
       every state after a reset has clocked them (``formal-d-slots``:
       k-induction of depth 40 on the tap engine's RTL, each clock gate
       modelled as a clock that may tick at any time)
     - PASS, 3 s
     - a copy whose read index wraps at 6 fails with a trace from reset
       at step 25 (``formal-d-slots-negative``); both run in CI
   * - no other open value of the top's reference, four x defaults of
       register data behind their enables and five reads past the end of
       a word, reaches a register's next state, a box pin or an output in
       any state (``formal-d-open-values``: two copies of the reference
       with their registers cut, every open value an input of its own,
       proved equal by SAT)
     - PASS, 9 open values probed, 7 s
     - with the slot read probed too, a model shows it reaching
       ``u_taps.sample_power`` (``formal-d-open-values-negative``)
   * - the synthesized top against the RTL, with open values counted as
       any value that serves (``EQUIV_OPEN_VALUES=any``), in ``make
       equiv-d``
     - EQUIVALENT in about 20 s (from any power-up state of the netlist,
       registers not paired, six boxes at their pins, no glitch check for
       the two clocks)
     - see the one-proof run below
   * - the final top against the synthesized one, register by register,
       in ``make equiv-d``
     - EQUIVALENT
     - sign-off's ``equiv`` check also passes
   * - the final top against the RTL in one proof, open values counted as
       any value, scan enable at 0, resets named
       (``equiv-final-d-top-one``)
     - EQUIVALENT in 23 s
     - the final top with its first ``NAND2x1`` made a ``NOR2x1``: NOT
       EQUIVALENT with a trace in 187 s (``equiv-final-d-top-one-negative``)

Counted as any value, an open value lets a proof say less than counted as
every value, but only where the value can be seen; the first two parts
show that none can once the reset has been applied. So the top's final
netlist equals stepping D's RTL in every state after the reset, in one
proof. The verdict lines are in tools/logs/stepping-d-top-proof.txt.

Stepping D's RTL against stepping C's (``flow/proofs_d.mk``, mode
``replace`` from a named reset, scan enable and test mode at 0) gave these
results:

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - each changed slice unit alone (test phase through three middle
       designs, phase queue, FIR, window sums, derotator, slice control),
       ``make equiv-d-vs-c-units``
     - EQUIVALENT, 1 to 160 s each
   * - slice, direct and through a chain of six middle designs
     - no answer after 1,200 to 1,700 s
   * - top as patched, slices as black boxes
     - NOT EQUIVALENT at ``u_slice*.samp_data`` in 5 s: the gated sample
       register holds the slices' sample pins in cycles without a valid
       sample, which the slices read only with ``samp_valid``
   * - top without its sample gate, one middle design
     - no answer after 1,793 s
   * - stepping D's final top against its RTL in one proof, open values
       counted as every value
     - no answer after 1,284 s (stepping A's top: EQUIVALENT in 29 s);
       EQUIVALENT with open values counted as any value (above)
   * - the top's phase unwrap alone (``equiv-d-vs-c-unit-pdcr_phase_unwrap``
       at 517947b's rules, stepping D's scan enable tied to 0)
     - EQUIVALENT in under a second
   * - the top's tap engine alone (``equiv-d-vs-c-unit-pdcr_tap_engine``)
     - no answer after 591 s of a 600 s budget (1,143 points open)
   * - negative runs: the slice core gate without its reset term, the top's
       symbol gate without its cycle-after term, the final top with one
       ``NAND2x1`` swapped for a ``NOR2x1``
     - each NOT EQUIVALENT with a trace

The tap engine, where stepping D replaced stepping C's 336-flop sample
line by six slots and gates its judge and count registers, has no
register-by-register match with stepping C's, so it was also taken by a
formal proof of the project's own (``flow/formal/tap_engine_c_d.sv``, by
k-induction; both copies with their clock gates modelled by the gate's
latch, the inputs changing at the falling clock edge, after a reset of two
edges):

.. list-table::
   :header-rows: 1

   * - run at 517947b
     - result
   * - interface claim (``formal-d-vs-c-tap``): the valid line, the slot
       indexes, the judge, count and acquisition registers, the stage
       valid flags and the step codes equal stepping C's; the judge data
       and the sample stages equal while their stage is valid; stepping
       D's slots hold stepping C's valid line entries in order from the
       read slot
     - PASS in 8 s (depth 4); in CI
   * - the same on a copy that steps its read slot a stage early
       (``formal-d-vs-c-tap-negative``)
     - FAIL with a trace from reset at step 15; in CI
   * - full claim as it stands: the error, angle, gradient and tap
       registers while valid, and the outputs ``tap_data``, ``tap_rdata``
       and ``acq_done`` in every cycle (run by hand at 517947b's rules)
     - no answer: the induction step, which holds both copies' products,
       ran 40 min at depth 8 and stopped at its time limit; a run at depth
       3 had no answer after 15 min when the machine stopped
   * - full claim with the products shared (``formal-d-vs-c-tap-full``):
       the same assertions on the flattened harness in which each of the
       70 pairs of twin multipliers is one free value where both operands
       are equal (``flow/formal/abstract_products.py``)
     - PASS by induction at depth 2 in 1,028 s (17 min 8 s); not in CI
   * - the same on a copy whose tap accumulator loads a written tap with
       its lowest bit turned (``formal-d-vs-c-tap-full-negative``)
     - FAIL in 10 s with a trace from reset at step 5 (the accumulator and
       ``tap_rdata``); in CI
   * - the same on a copy whose gradient stage subtracts where it should
       add (``formal-d-vs-c-tap-full-negative-gradient``)
     - FAIL in 4,023 s (67 min) with a trace from reset at step 23, at
       ``product_q`` of a gradient stage; run with the same damage and a
       depth of 30 before the target took its name; not in CI

The full claim as it stands asks the solver to show, in the induction
step, that each multiplier of one copy gives its twin's product when
their operands are equal, bit by bit, and it found no answer. The harness
with the products shared lets each pair of twin multipliers (the same
source file and the same operands with the copy's prefix taken off) give
one free value in every cycle, taken by both where their operands are
equal and by stepping D's alone, as another free value, where they
differ. Real multipliers are one choice of those values, so every
behaviour of the real harness is one of the shared harness, and what is
proved there holds for the real tap engines. Two multipliers have no
twin and stay as they are: stepping D's slot read (``56*read_slot``),
and stepping C's tap read (``18*tap_addr``), which both copies read
from the shared input and synthesis already made one.

With that, stepping D's tap engine is proved equal to stepping C's at its
outputs in every cycle after the reset of two clock edges, with the scan
enable at 0, each clock gate modelled by its latch and the inputs
changing at the falling clock edge. What the proof does not cover: the
scan enable at 1, inputs that change at the rising edge, and the first
two edges of reset.

The unit proofs do not stand for the slice's, since the core gate's claim
concerns the whole slice. The runs of stepping D's RTL against stepping
C's above counted open values as every value and were made before the
slot read was understood. With stepping C's RTL as the reference, the
slot read is an open value of the candidate, not of the reference, so the
setting does not reach it, and they were not run again.
The evidence that the two steppings agree at the block's ports is the
testbench (stepping C's twelve runs pass on stepping D) and the review's
side-by-side simulations of both RTLs on random traffic (design review,
Review of stepping D).

Release run
-----------

The release run of all seven configurations at commit cf1a098, which
names release 1.2, rebuilt both levels of stepping D with final DEFs
equal byte for byte to those of slice-d-5 and top-d-10, and signed them
off as slice-d-6 and top-d-11 (runs/release-1.2.rst).
