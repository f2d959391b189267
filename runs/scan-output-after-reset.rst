Scan outputs known after reset
==============================

The four-state simulation of the placed netlists showed 15 of the 16
``scan_out`` bits unknown for every cycle after reset in functional mode.
Each chain ended on a flop without a reset, whose unknown start value
reached ``scan_out`` through QN, while the RTL ties ``scan_out`` to 0.

The first fix put an ``AND2x2_ASAP7_75t_L`` behind the last flop of each
chain, with ``scan_en`` on its other input (slice-place-3, top-place-5). It
cleared the four-state run, but the scan shift check, which traces the chains
in the layout through buffers and inverters only, then lost every chain::

    FAIL  chain 0 of pdcr_slice: 0 chain loads on net _01461_

The gate was replaced: after the chains are cut, the register with a
synchronous reset nearest the end of each chain is moved to its end
(slice-place-4, top-place-6). Synchronizer stages are never moved. Both
checks now pass on the placed netlists of both levels::

    PASS  in and after reset: 0 of 358 clk cycles with an unknown scan_out (bits 0000000000000000)
    PASS  chain 2: 512 bits out after exactly 766 shifts, in phase
    PASS  chain 15: 1958 bits out after exactly 115 shifts, inverted

The gated slice also showed that its timing views, written under the
functional mode's case analysis (``scan_en`` = 0), had no arc to a constant
``scan_out`` and no setup or hold checks on ``scan_in``, which the top needs
in shift mode. The first top placement over them failed with 12
unconstrained ``scan_out`` endpoints. The views are now written with
``scan_en`` and ``test_mode`` free.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - chain end
     - setup WNS (ps)
     - four-state ``scan_out``
     - shift check
   * - slice-place-2, top-place-4
     - both
     - any flop
     - 21.9, -32.1
     - 15 of 16 bits unknown
     - passed
   * - slice-place-3, top-place-5
     - both
     - AND with ``scan_en``
     - 17.8, -10.9
     - known
     - chains not traced
   * - slice-place-4, top-place-6
     - both
     - register with a reset
     - 22.5, -5.8
     - known
     - passed

The differences in slack between these runs are within the spread of
placement and of the top RTL, which changed between them. The views of the
routed slice are written by the routing stage and need the same free test
modes.
