# the spine of the frozen outline, so that the die and every pin stand where stepping C's do
set frozen_spine 50.976

# clock tree on wire estimates that follow extraction, a delay cell at each slice's clock pin, and the seed
# SRAMs hung one level above the register leaves
set estimates_from_extraction 1
set block_clock_delay BUFx2_ASAP7_75t_L
set macro_hang_levels 1
