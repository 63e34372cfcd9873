# SLOW CORNER LIBERTY
# LVT comes first and sets the units. SLVT is mixed in for speed. The regular-threshold buffers
# are read only for the ports' driving cell. Macro views go last, because they count in ns.
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set cell_libraries {}
foreach vt {LVT SLVT RVT} {
  foreach group {SEQ SIMPLE AO OA INVBUF} {
    if {$vt ne "RVT" || $group eq "INVBUF"} {
      lappend cell_libraries [glob $nldm/asap7sc7p5t_${group}_${vt}_SS_*.lib*]
    }
  }
}
# Layout repair also takes RVT cells, so the equivalence check of a placed netlist reads every RVT group.
set layout_libraries $cell_libraries
foreach group {SEQ SIMPLE AO OA} {
  lappend layout_libraries [glob $nldm/asap7sc7p5t_${group}_RVT_SS_*.lib*]
}
set macro_libraries {}
foreach macro {fakeram7_64x256 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64} {
  lappend macro_libraries $nldm/$macro.lib
}
