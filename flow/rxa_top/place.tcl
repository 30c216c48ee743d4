# Top detailed placement

source $::env(FLOW_DIR)/scripts/load.tcl
set block [ord::get_db_block]

# Cells that global placement leaves in the closed channel between the engine rows find their nearest
# rows in the channel between the columns or in the edge strips, up to 90 um away
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement {200 150}
optimize_mirroring
set_placement_padding -global -left 0 -right 0

# The channel then opens for the tree's buffers and the repairs. Its taps stay, and the keep-out stays.
foreach blockage [$block getBlockages] {
  if {[[$blockage getBBox] xMin] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
check_placement -verbose

write_db $::env(STAGE_OUT)
