# the outline frozen with the RTL: core width in um and rows, as stepping A's netlist sized it
set frozen_core {93.744 255}

# two free slots between the control pins and the window sums: stepping B's pin took the one slot of the
# first outline, and one slot beside the new pin is narrower than the check's one and a half pitches
set west_pins {
  {samp_valid samp_data*}
  {tap_data*}
  {phase_valid phase_data*}
  {clk rst_n cr_start cfg_*}
  {}
  {}
  {wsum_valid wsum_data*}
  {eq_valid eq_data*}
  {scan_en test_mode scan_in* scan_out*}
}
