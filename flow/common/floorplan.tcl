source [file join [file dirname [info script]] platform.tcl]
source [file join $flow_dir common util.tcl]

read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_constraints $::env(SDC_FILE)
source $rc_script
set block [ord::get_db_block]

# AREA WITH SCAN FLOPS
# The core is sized for the netlist after the scan swap, so the utilization
# target holds for the layout that is placed.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set scan_name [scan_master_name [$master getName]]
  if {$scan_name ne ""} {
    set master [[ord::get_db] findMaster $scan_name]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "netlist area: cells %.1f um2 (scan flops counted), macros %.1f um2" $cell_area $macro_area]

# DIE, MACROS AND KEEP-OUTS
source [file join $flow_dir $level floorplan.tcl]

check_macros

# TAPS
# Endcaps are taps here, so every row piece ends in a tap on both sides.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# A piece too short for two endcaps is given one tap of its own.
set tap_spans [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    set tap_box [$inst getBBox]
    dict lappend tap_spans [$tap_box yMin] [list [$tap_box xMin] [$tap_box xMax]]
  }
}
set tapless 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set has_tap 0
  if {[dict exists $tap_spans [$box yMin]]} {
    foreach span [dict get $tap_spans [$box yMin]] {
      if {[lindex $span 0] >= [$box xMin] && [lindex $span 1] <= [$box xMax]} {
        set has_tap 1
        break
      }
    }
  }
  if {!$has_tap} {
    place_inst -name "TAP_SEGMENT_[incr tapless]" -cell $tap_cell -status FIXED \
      -location [list [microns [$box xMin]] [microns [$box yMin]]] -orientation [$row getOrient]
  }
}
puts "row pieces: [llength [$block getRows]], taps added to pieces that had none: $tapless"

# FLOORPLAN FIGURES
set core [$block getCoreArea]
set core_area_um2 [expr {[microns [$core dx]] * [microns [$core dy]]}]
set die [$block getDieArea]
set report [open [file join $reports_dir floorplan.rpt] w]
puts $report [format "die_um %.3f %.3f" [microns [$die dx]] [microns [$die dy]]]
puts $report [format "core_um %.3f %.3f" [microns [$core dx]] [microns [$core dy]]]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / $core_area_um2}]]
close $report

save_stage 1_floorplan
