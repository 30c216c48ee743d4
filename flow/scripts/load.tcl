# Kit libraries and the design of one stage

set_thread_count $::env(THREADS)
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(LIB_CORNER)
source $platform/liberty_suppressions.tcl

# One corner of Liberty (SS, TT or FF), every threshold flavour, plus the macros
# The kit ships two SIMPLE views at FF, so the platform's release of each group is named.
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach vt {LVT RVT SLVT} {
  dict for {group release} $releases {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
  }
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

# Netlist on the first stage, the previous database afterwards
if {[file extension $::env(STAGE_IN)] eq ".v"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(STAGE_IN)
  link_design $::env(DESIGN)
} else {
  read_db $::env(STAGE_IN)
}

read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)

# Routing layers of the level, once the floorplan has tracks
if {[llength [[ord::get_db_block] getTrackGrids]]} {
  set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
}
