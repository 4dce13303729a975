# ------------------------------------------------------------------------------
# settings.tcl : layout settings of the two-lane derivative
# ------------------------------------------------------------------------------

# The derivative is built like release 1.2, at 160 MHz, without the SRAM
# clock lead and read-data buffers of the 180 MHz grade.
set speed_grade     0

set lane_count      2
set core_prefix     "u_gtd."
set die_height      1075.0
set macro_placement stacks
