# Prints the RTL files under a top module, one module a file, each named after its module
lassign $argv top directory

set pending [list $top]
set files {}
while {[llength $pending]} {
  set pending [lassign $pending module]
  set file [file join $directory $module.v]
  if {$file in $files || ![file exists $file]} continue
  lappend files $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  foreach {match child} [regexp -all -inline -line {^\s*(rxa_\w+)\s*(?:#|\w)} $text] {
    lappend pending $child
  }
}
puts [lsort $files]
