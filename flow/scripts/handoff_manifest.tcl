# Hand-off views of one level and their manifest: tclsh handoff_manifest.tcl LEVEL FOLDER

lassign $argv design folder

proc contains {path patterns} {
  set file [open $path rb]
  set text [read $file]
  close $file
  # A GDS file starts with its HEADER record
  if {[file extension $path] eq ".gds" && [string range $text 0 3] ne "\x00\x06\x00\x02"} {
    return "no GDS header"
  }
  foreach pattern $patterns {
    if {![regexp -line -- $pattern $text]} {
      return "no line matching '$pattern'"
    }
  }
  return ""
}

# Views and the lines each must contain
set views [list \
  $design.gds          [list $design] \
  $design.lef          [list "^MACRO $design\$" "^END $design\$" {USE POWER} {USE GROUND}] \
  ${design}_slow.lib   [list "cell \\(\"?$design\"?\\)" {nom_voltage +: 0\.63;}] \
  ${design}_fast.lib   [list "cell \\(\"?$design\"?\\)" {nom_voltage +: 0\.77;}] \
  ${design}_typical.lib [list "cell \\(\"?$design\"?\\)" {nom_voltage +: 0\.70;}] \
  $design.v            [list "^module $design\\M" {^endmodule}] \
  ${design}_slow.spef  [list "^\\*DESIGN \"$design\"" {^\*D_NET }] \
  ${design}_fast.spef  [list "^\\*DESIGN \"$design\"" {^\*D_NET }] \
  ${design}_func.sdc   [list {^create_clock -name clk } {^set_input_delay } {^set_driving_cell }] \
  ${design}_shift.sdc  [list {^create_clock -name clk -period 10000} {^set_case_analysis 1 }] \
]

set misses 0
set rows {}
foreach {name patterns} $views {
  set path [file join $folder $name]
  if {![file exists $path]} {
    set reason "missing"
  } elseif {[file size $path] == 0} {
    set reason "empty"
  } else {
    set reason [contains $path $patterns]
  }
  if {$reason ne ""} {
    puts "MISS $name: $reason"
    incr misses
    continue
  }
  set sha [lindex [exec sha256sum $path] 0]
  lappend rows [format "%-24s %12d  %s" $name [file size $path] $sha]
}

# Anything else in the folder is left out of the manifest, so it is reported
foreach path [lsort [glob -nocomplain -directory $folder *]] {
  set name [file tail $path]
  if {$name ni [dict keys $views] && $name ne "manifest.txt"} {
    puts "MISS $name: not a hand-off view"
    incr misses
  }
}

# No manifest while a view is missing or wrong
if {$misses} {
  puts "$design hand-off: $misses views missing or wrong"
  exit 1
}

set manifest [open [file join $folder manifest.txt] w]
puts $manifest "# $design hand-off views, written by flow/scripts/handoff_manifest.tcl"
puts $manifest [format "%-24s %12s  %s" file bytes sha256]
puts $manifest [join $rows \n]
close $manifest
puts "$design hand-off: [llength $rows] views in $folder"
