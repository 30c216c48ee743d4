# Kit Liberty of one corner, every threshold flavour, and the SRAMs: read_cells SS|FF|TT

proc read_cells {corner} {
  set lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
  foreach vt {LVT RVT SLVT} {
    dict for {group release} $releases {
      read_liberty $lib/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
    }
  }

  # The SRAMs have a typical view only, which every corner reads
  read_liberty $lib/fakeram_256x64.lib
  read_liberty $lib/fakeram7_256x32.lib
}
