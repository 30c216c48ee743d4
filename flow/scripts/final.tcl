# Final database, DEF and netlist, then timing on extracted parasitics

source $::env(FLOW_DIR)/scripts/load_corners.tcl
source $::env(FLOW_DIR)/scripts/report_stage.tcl
set final [file rootname [file rootname $::env(STAGE_OUT)]]

# Written ahead of extraction, which drops the router's patches
global_connect
write_db $::env(STAGE_OUT)
write_def $final.def
write_verilog $final.v

# One extraction, read back at each corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final.spef
read_spef -corner slow $final.spef
read_spef -corner fast $final.spef
report_stage final
report_design_area
