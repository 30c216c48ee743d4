# Global placement, scan stitching and electrical repair

source $::env(FLOW_DIR)/scripts/load.tcl

# Timing-driven placement
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven -pad_left 1 -pad_right 1

source $::env(FLOW_DIR)/scripts/scan_stitch.tcl

# Port buffers and the new scan enable tree
# The test inputs are freed from their case analysis here, or the resizer would neither buffer them nor
# build a tree for the scan enable. Sign-off reads them as the SDC sets them.
unset_case_analysis [get_ports {test_mode scan_en}]
estimate_parasitics -placement
buffer_ports
repair_design

# Setup repair ahead of legalisation, then the slews that its moves left
repair_timing -setup -setup_margin 0 -sequence "unbuffer,sizeup,swap,buffer"
repair_design

# Buffers from the repairs join the supplies
global_connect

write_db $::env(STAGE_OUT)
