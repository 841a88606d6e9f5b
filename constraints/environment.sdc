# Drivers, loads and derates

# Input driver
# A session may name another cell in input_driver before reading the constraints, or leave the
# inputs undriven with an empty name, as the hand-off's timing views do.
if {![info exists input_driver]} {
  set input_driver BUFx4_ASAP7_75t_L
}
if {$input_driver ne ""} {
  set_driving_cell -lib_cell $input_driver -pin Y [all_inputs]
}
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have typical views only, so every corner derates them by 10%
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
