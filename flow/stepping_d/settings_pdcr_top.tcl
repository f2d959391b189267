# the spine of the frozen outline, so that the die and every pin stand where stepping C's do
set frozen_spine 50.976

# clock tree on wire estimates that follow extraction, a delay cell at each slice's clock pin, and the seed
# SRAMs hung one level above the register leaves
set estimates_from_extraction 1
set block_clock_delay BUFx2_ASAP7_75t_L
set macro_hang_levels 1

# hold cells before the phase combiner's sum registers left edges of up to 0.39 ns at SS once routed, against
# 0.32 ns; a slew margin in percent for the repair after hold
set slew_margin_after_hold 25

# a small driver on a long net read 0.36 ns at sign-off against the libraries' 0.32 ns where this flow's own
# extraction read it within the limit, so the routing stage repairs to 0.27 ns and repairs limits once more
# on the extracted routes
set repair_max_slew 270
set routed_slew_margin 0
