PDCR integration notes
======================

These notes are for the team that places ``pdcr_top`` in the module DSP,
which carries 32 of these blocks, one per digital subcarrier on four optical
lanes. The behaviour at the ports is given in the interface specification
(doc/interface.rst), and the floorplan and clocking in the implementation
plan (doc/plan.rst).

Hand-off views
--------------

The block is delivered in five steppings. Stepping A is the design as
frozen at netlist freeze; stepping B adds the two changes after it
(interface specification, Stepping B) as patches of stepping A's routed
layouts; stepping C changes two reset values of stepping B's top by metal
alone (interface specification, Stepping C); stepping D has stepping C's
function in new layouts of both levels at lower power (Stepping D below);
stepping E mends five faults of the first four in a new layout of the top
(Stepping E below).
``make handoff`` at release 1.2's commit builds the views of steppings A
to D from the committed files into one folder a stepping,
``build/handoff/stepping_a/`` to ``build/handoff/stepping_d/``, with one
folder a level inside, and ``make handoff-stepping_e`` builds stepping E's
into ``build/handoff/stepping_e/``. Stepping C has no slice of its own: its
top holds stepping B's slice, as stepping E's holds stepping D's.

A release is named by its commit. Release 1.0 is commit c806b94, with
steppings A and B. Release 1.1 is commit 96f84f5, with steppings A, B and
C; its views of steppings A and B equal release 1.0's byte for byte, and
it commits only stepping C's top views under ``views/release-1.1``. A release's
views are the ones that ``make signoff`` wrote at its commit
after every level had passed sign-off under the release bars; the LEF,
Liberty and SDC views are committed under ``views/`` with a manifest of
every view (``views/README.rst``). A commit after release 1.0 writes the
GDS without dates in its headers, so its files differ from release 1.0's
in those bytes alone. Release 1.2 is commit cf1a098, with steppings A, B, C and D; its views of
steppings A to C equal those of the releases that committed them, and it
commits only stepping D's views under ``views/release-1.2``, which its
release run rebuilt byte for byte from the signed-off runs slice-d-5 and
top-d-10.

.. list-table::
   :header-rows: 1

   * - view
     - file in ``LEVEL/``, for ``pdcr_slice`` and ``pdcr_top``
   * - layout
     - ``LEVEL.gds``
   * - abstract
     - ``LEVEL.lef``
   * - timing models, each written in a session of its own corner
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
   * - netlist, parasitics
     - ``LEVEL.v``, ``LEVEL.spef``
   * - constraints, one file a mode, with the port budgets resolved
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``

Both steppings keep the cell names ``pdcr_slice`` and ``pdcr_top`` and the
same ports at the top, so a chip library holds one stepping at a time.
Stepping B's slice has one more pin, ``cfg_pre_derot``, on M6 on its west
edge between ``cfg_window[5]`` and ``wsum_valid``; every other pin of its
abstract is the same as stepping A's. Stepping B's top drives that pin of
each slice from ``CTRL`` bit 8 (``PRE_DEROT``), which selects symbols before
derotation on ``sym_data``. In stepping A the bit reads 0 and ignores
writes.

The SRAM macros (``fakeregfile_64x64`` and ``fakeram_256x64``) have typical
timing views only, so every figure that rests on them is an estimate and
carries a 10% derate.

Clocks and resets
-----------------

``clk`` (1.125 GHz) enters at the middle of the west edge and ``reg_clk``
(100 MHz, asynchronous) on the south edge. There is no retiming between the
block and its neighbours, so both balance their clocks to the block's
insertion figure. The limit is 595 ps at SS with 5% OCV and a
``BUFx4_ASAP7_75t_R`` driver, and every ``clk`` sink of the block lies
within 100 ps, early against late with no common-path credit.

.. list-table:: Clock arrival at the block's registers, mean of early and late
   :header-rows: 1

   * - registers
     - SS
     - FF
   * - sample input registers (224)
     - 390.1 ps
     - 209.3 ps
   * - symbol output registers (113)
     - 381.2 ps
     - 205.8 ps
   * - every ``clk`` register (14,559)
     - 388.5 ps
     - 210.6 ps

The figure to balance to is 390 ps at SS and 210 ps at FF. At SS with OCV the
sinks span 339.6 ps early to 430.5 ps late (run top-route-12 over
slice-route-15, from flat timing of both levels). ``rst_n`` and ``reg_rst_n`` may be asserted asynchronously and for any
length. Each is synchronized inside the block.

The master of the register port must share ``reg_rst_n``, so that
``reg_req`` is low while ``reg_rst_n`` is low. A request held high across a
reset of the port would be taken as a new one.

Ports
-----

Samples enter on the west edge, each 56-bit slot beside the slice that takes
it, with 350 ps of input delay from the subcarrier demultiplexer. Symbols
leave on the east edge, each slot beside its slice, with 400 ps of output
delay to the FEC and a 4 fF load. The register port, ``scan_*`` and
``test_mode`` are on the south edge. Port delays count from the mean clock
arrival at the block's port registers.

Starting the block
------------------

After both resets, software writes ``WINDOW``, ``STEP``, ``ACQ_LEN`` and the
seed thresholds, then ``CTRL.START``. For a result that repeats exactly,
samples are held while ``START`` executes and again through the seed, as the
specification's Control section describes. In the field the samples may keep
flowing: the block then captures the first 1,024 valid cycles after
``START`` executes and ignores those that arrive during the seed.

Every ``CTRL`` write loads ``FREEZE``, ``KEEP_TAPS`` and, in stepping B,
``PRE_DEROT`` from its data, also one that carries ``START`` or
``CR_RESTART``. Software therefore keeps a copy of these bits and writes
them with every command; a restart written as ``0x2`` alone clears them.
Stepping A reads ``CTRL`` bit 8 as 0 whatever was written, so writing it set
and reading it back tells the steppings apart.

Stepping C resets ``WINDOW`` to 40 and ``ACQ_LEN`` to 4096, so software that
wants these values can write ``CTRL.START`` straight after the resets.
Reading ``WINDOW`` and ``ACQ_LEN`` after reset tells stepping C from
stepping B. Its flops keep stepping B's names, so the suffix that synthesis
gave them (such as ``_PP0P_``) states stepping B's reset value, not stepping
C's; a tool that takes reset values from flop names is misled. The flops
hold the true value, not an inverted one, so the read-back and a scan
unload after reset see stepping C's reset value with no change to the scan
chains or their order.

Stepping D
----------

Stepping D is stepping C's function in new layouts of both levels, with
the block's own logic power 14.7% lower. Its top keeps stepping C's cell
name, die (169.398 by 321.3 um) and every pin's name, direction, layer and
shape, so it takes stepping C's place in the module with no change to the
module's floorplan or routing; ``make check-lef-pins-d`` compares the two
abstracts. The slice inside it has new layouts too, and its abstract, which
the module never sees, has one more free pin slot. The flop names of the
four registers whose reset values stepping C changed now state the true
reset value:

.. list-table::
   :header-rows: 1

   * - register bit
     - stepping C
     - stepping D
   * - ``u_regs.u_control.window_half[2]``
     - ``$_SDFFE_PP0P_``
     - ``$_SDFFE_PP1P_``
   * - ``u_regs.u_control.start_half[2]``
     - ``$_SDFFE_PP0P_``
     - ``$_SDFFE_PP1P_``
   * - ``u_regs.u_control.acq_len[11]``
     - ``$_SDFFE_PP1P_``
     - ``$_SDFFE_PP0P_``
   * - ``u_regs.u_control.acq_len[12]``
     - ``$_SDFFE_PP0P_``
     - ``$_SDFFE_PP1P_``

What differs for the module is power and the timing views. In the
workload run of the specification's bench the block draws 44.5 mW at the
typical corner, 47.7 mW in stepping C, of which its own logic is 18.5 mW
(21.7 mW). The timing views are new at every corner. The clock figure to
balance to stays 389 ps at SS and 209 ps at FF (mean of early and late
over every ``clk`` register; the sample input registers 395 and 213 ps,
the symbol output registers 387 and 209 ps), and the sinks span 348.2 ps
early to 440.5 ps late at SS with OCV (run top-d-10 over slice-d-5). The
port budgets and the register map are those of stepping C.

Stepping E
----------

Stepping E mends five faults that steppings A to D carry (interface
specification, Stepping E), in a new layout of the top over stepping D's
slice. Its top keeps stepping C's cell name, die and every pin, which
``make check-lef-pins-e`` compares with stepping C's abstract, so it takes
stepping D's place in the module with no change to the floorplan or
routing. Its timing views are new at every corner, and its clock tree
reaches the sinks from 308.1 ps early to 398.9 ps late at SS with OCV (run
top-e-8 over slice-e-1), earlier than stepping D's. The register map, reset
values and port budgets are stepping D's.

Software written for steppings A to D needs no change, and some of their
limits no longer apply: a ``START`` may be written in any state, samples may
flow through the seed, and a request may be raised in the first cycle after
a pulse of either reset of any width. At 11 dB a difference between the
polarizations that the seed leaves takes 30,000 to 60,000 symbols to remove,
so ``ACQ_LEN`` and ``STEP.TRK`` (at most 13, where the term acts) should
allow for it. On steppings A to D, software avoids the other faults by
keeping to the start order of the Control section (``samp_valid`` held low
while ``START`` executes and through the seed), by writing ``START`` only
while ``STATUS`` shows idle, acquisition or tracking and never with
``KEEP_TAPS`` during capture, by writing ``ACQ_LEN`` only while the taps are
frozen or idle, by holding ``reg_rst_n`` low for at least one ``reg_clk``
cycle, and by raising no request from the fall of ``rst_n`` until 12
``reg_clk`` cycles after it rises. The false lock of the differential-phase
term has no software cure on those steppings.

Test
----

Scan is mux-D with sixteen chains on ``scan_in[15:0]`` and
``scan_out[15:0]``: three in each slice, three in the top's ``clk`` domain
and one (chain 15) in ``reg_clk``. Shift runs at 100 MHz with
``scan_en`` = 1 and ``test_mode`` = 1. The chains join the scan ports with
no register (interface specification, Ports), so while ``scan_en`` is 0 each
``scan_out`` bit follows the register that ends its chain, and is known after
reset. The flops of each reset synchronizer stay off the
chains, and ``test_mode`` bypasses them.

The top's three ``clk`` chains are the longest, so they set the length of a
pattern's load and unload: 1,591 shift cycles in steppings A to C (slice
chains 814 to 816 flops, the ``reg_clk`` chain 115) and 1,593 in stepping D
(slice chains 759, top chains 1,592 to 1,593, ``reg_clk`` 115), which is
15.9 us at 100 MHz before each capture.

Power
-----

The supplies are ``VDD`` and ``VSS``. The top's straps are on M7 and join the
slices' M6 supply pins. The static IR-drop limit of 3% per rail is shared as
1.0% inside a slice and 2.0% at the top, with 2.5 mW for each 64x64 and 3 mW
for each 256x64 macro.
