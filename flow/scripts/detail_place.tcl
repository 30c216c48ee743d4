# Detailed placement and the placed reports

source $::env(FLOW_DIR)/scripts/load.tcl

set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
set_placement_padding -global -left 0 -right 0
check_placement -verbose

write_db $::env(STAGE_OUT)
