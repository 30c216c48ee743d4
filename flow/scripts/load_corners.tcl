# Kit libraries at SS and FF and the database of a stage after placement

set_thread_count $::env(THREADS)
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl

# Setup is repaired at SS and hold at both corners, because the SRAM hold time binds at FF too
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
define_corners slow fast
foreach {corner lib_corner} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    dict for {group release} $releases {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${lib_corner}_nldm_$release
    }
  }
  foreach lib $::env(MACRO_LIBS) {
    read_liberty -corner $corner [string map [list _slow.lib _$corner.lib] $lib]
  }
}

read_db $::env(STAGE_IN)
source $platform/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, but the tree is routed on M5 and above
set_wire_rc -clock -layer M5

# The port budgets count from the registers' mean clock arrival once the tree exists
set ::clock_tree_built [expr {[info exists ::env(TREE_BUILT)] && $::env(TREE_BUILT)}]
read_sdc $::env(SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_dont_use $::env(DONT_USE)

# The test inputs are freed from their case analysis, so that the scan paths get hold repair too. Sign-off
# reads them as each mode's SDC sets them.
unset_case_analysis [get_ports {test_mode scan_en}]
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
