Scan outputs held at 0 in operation
===================================

The four-state simulation of the placed netlists showed 15 of the 16
``scan_out`` bits unknown for every cycle after reset in functional mode.
Each chain ended on a flop without a reset, whose unknown start value
reached ``scan_out`` through QN, while the RTL ties ``scan_out`` to 0.

The stitching now puts an ``AND2x2_ASAP7_75t_L`` behind the last flop of
each chain, with ``scan_en`` on its other input, so ``scan_out`` is 0 in
operation whatever the flop holds. The slice got its three gates with 0.26 um2
and no loss of slack beyond the run-to-run spread of placement (21.9 ps before,
17.8 ps after).

The first top placement over the new slice views then failed::

    Warning: There are 12 unconstrained endpoints.
      scan_out[0]
      ...
    Error: place.tcl, 63 constraints leave paths untimed

The slice views were written under the functional mode's case analysis
(``scan_en`` = 0), so the gate made the slice's ``scan_out`` constant and the
model had no arc to it. The same case analysis had also left the model
without setup and hold checks on ``scan_in``, which the top needs in shift
mode. The views are now written with ``scan_en`` and ``test_mode`` free, and
the model has the clock-to-output arcs of ``scan_out`` and the checks of
``scan_in``.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - result
   * - slice-place-2
     - pdcr_slice
     - WNS 21.9 ps, ``scan_out`` unknown after reset
   * - slice-place-3
     - pdcr_slice
     - WNS 17.8 ps, every ``scan_out`` gated
   * - top placement over views under case analysis
     - pdcr_top
     - stage failed, 12 unconstrained ``scan_out`` endpoints
   * - top-place-5
     - pdcr_top
     - WNS -10.9 ps, TNS -78.5 ps, floorplan check clean

The four-state simulation was not rerun here. The views of the routed slice
are written by the routing stage and need the same free test modes.
