# Supply points of each engine: the vias from its M6 pins up to the top's M7 straps, in the engine's own
# coordinates, one file per engine and net for the engine's grid analysis

read_db $::env(TOP_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(OUT)

set engines 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rxa_engine"} continue
  incr engines
  if {[$inst getOrient] ne "R0"} {
    error "[$inst getName] is placed [$inst getOrient]; only R0 is mapped into the engine's coordinates"
  }
  set box [$inst getBBox]
  lassign [$inst getOrigin] origin_x origin_y
  foreach net {VDD VSS} voltage [list $::env(SUPPLY) 0.0] {
    set points 0
    set handle [open $out/[$inst getName]_$net.vsrc w]
    foreach wire [[$block findNet $net] getSWires] {
      foreach shape [$wire getWires] {
        if {![$shape isVia]} continue
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        if {[[$via getBottomLayer] getName] ne "M6"} continue
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
        puts $handle [format "%.4f,%.4f,0.1,%s" [expr {double($x - $origin_x) / $dbu}] \
          [expr {double($y - $origin_y) / $dbu}] $voltage]
        incr points
      }
    }
    close $handle
    if {$points == 0} {
      error "[$inst getName] has no $net via from M6 to the top's grid"
    }
    puts "SOURCES [$inst getName] $net $points"
  }
}
if {$engines != 4} {
  error "expected four engines in the top, found $engines"
}
