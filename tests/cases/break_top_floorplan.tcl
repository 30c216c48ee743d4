# Deliberate test input: a placed top with the stream's tvalid pin moved to the north edge, one cell moved
# into the PLL keep-out and a VDD strap drawn across it, which the floorplan target check must reject
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Pin on the wrong edge
set bpin [lindex [[$block findBTerm s_axis_tvalid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
odb::dbBox_destroy $box
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]

# Cell in the keep-out
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE"} {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {20 * $dbu}] [expr {20 * $dbu}]
    break
  }
}

# Strap in the keep-out
set vdd [$block findNet VDD]
set swire [odb::dbSWire_create $vdd ROUTED]
odb::dbSBox_create $swire [$tech findLayer M7] [expr {10 * $dbu}] [expr {30 * $dbu}] [expr {50 * $dbu}] \
  [expr {31 * $dbu}] STRIPE
write_db $::env(STAGE_OUT)
