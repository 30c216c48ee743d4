# Derates, drivers and loads shared by every level and mode

# On-chip variation
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05

# The SRAM models come in a typical view only, so their delays get 10% either way
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# Port drivers and loads
# Block views are written without the driver, because write_timing_model would fold it into every arc.
if {![info exists ::sdc_no_drivers] || !$::sdc_no_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]
