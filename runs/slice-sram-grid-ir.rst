Slice static IR drop at the history SRAMs
=========================================

The full sign-off of slice-route-7 failed the static drop at both history
SRAMs, against the partition's share of 1.0%::

    fail drop/VDD: 4.4049 % (at most 1), 30.8 mV at u_hist_y.u_macro (71.68, 56.928)
    fail drop/VSS: 4.248 % (at most 1), 29.7 mV at u_hist_x.u_macro (71.68, 16.08)

Two causes added up. The SRAM grid of the floorplan placed M5 straps at the
core's pitch of 10.8 um, so one VDD and VSS pair crossed each 8.36 um wide
SRAM, and all of its current came down through that pair and along the
SRAM's M4 rails, up to 4.5 mA in a single M5 to M6 via. Sign-off also gave
each SRAM 8.7 mW: the 6.2 mW of internal power in the kit's Liberty view, and
the 2.5 mW per ``fakeregfile_64x64`` of the specification added on top.

Fix
---

The SRAM grid now has its own M5 straps, 0.12 um wide at a pitch of
2.16 um, four pairs over each SRAM, each joining every M4 rail it crosses and
the M6 straps above. The vias are the ones that the grid already used, whose
cuts stand 34 nm apart against the deck's 33 nm for V4 and V5. The core grid
is unchanged.

Sign-off reads a copy of each SRAM's Liberty view without its power groups,
written under ``build/macros/`` by ``flow/macro_power_free.py``, so each
macro counts only the power that the specification gives it (2.5 mW per
``fakeregfile_64x64``, 3 mW per ``fakeram_256x64``). Timing arcs are those
of the kit's view.

Results
-------

The slice was rebuilt from its floorplan with ``make gds-slice
final-views-slice`` (slice-route-8, about 2.5 minutes). ``signoff run
signoff/pdcr_slice.toml --only ir,power`` then took 6 minutes::

    PASS  ir    drop/VDD: 0.77257 % (at most 1), 5.41 mV at u_hist_y_u_macro_clock_buffer839 (53.676, 51.03)
                drop/VSS: 0.78143 % (at most 1), 5.47 mV at u_hist_y_u_macro_clock_buffer839 (53.676, 50.76)

The worst point is now the SRAM's clock buffer, a ``BUFx12f`` beside it, not
the SRAM. The full run on the same layout (27 minutes) gave SIGNOFF PASS
with 27 checks passed, and its figures are recorded in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - slice-route-7
     - slice-route-8
   * - SRAM power in sign-off (mW each)
     - 8.7
     - 2.5
   * - total power (mW)
     - 22.36
     - 9.84
   * - static drop, VDD (%)
     - 4.40
     - 0.77
   * - static drop, VSS (%)
     - 4.25
     - 0.78
   * - setup slack, SS (ps)
     - 29.2
     - 21.0
   * - hold slack, FF (ps)
     - 11.2
     - 11.4
   * - clock skew, SS (ps)
     - 24.8
     - 26.4
   * - cell area (um2)
     - 2,827.7
     - 2,819.1

The SRAMs' power and the drop rest on the specification's figure for each
macro, not on a model of the macro, so they are estimates. The DRC deck ran
on 36 of the die's 80 windows. The grid was first tried with a drop estimate
of the router's own solver, with the cells' power spread evenly, which read
1.81% for the SRAMs alone on the old grid and 0.36% on the new one.
