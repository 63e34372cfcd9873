set lef_only 1
source [file join [file dirname [info script]] platform.tcl]
source [file join $flow_dir common util.tcl]
source [file join $flow_dir common corners.tcl]
source [file join $flow_dir common stages.tcl]

set clock_tree_built 1
open_stage 11_detailed_route
set_dont_use $dont_use_cells
set_max_fanout $max_fanout [current_design]

# REPAIR ON EXTRACTED WIRES
# Repair before routing works on estimated wires. At the top it padded the
# slices' fabric outputs for hold by some 100 ps more than the extracted
# wires needed, which then missed setup. Here setup and hold are repaired
# again on extracted parasitics, and the changed nets are routed again, by
# the layout tool's own routed repair where a level asks for it.
if {[stage_hook route_repair]} {
  puts "routed repair done"
} else {
  puts "no routed repair at this level"
}

# CLOSING REPAIR
# Where a level asks for it, the last misses that its sign-off found are
# mended here on the routed database. Legalizing the hold buffers pushed a
# port buffer at the top 10 um along its port band, where no site was free
# nearer, and the input behind it then missed setup by 9 ps. A port buffer on
# a path that misses setup, and further from its pin than port_buffer_reach,
# goes back beside its pin, and hold buffers there whose paths have hold to
# spare are taken out to make room. Sign-off also judges the slew of nets
# that case analysis holds constant, such as the scan_mode tree, which
# repair skips, so with scan_mode free the drivers of nets over the slew
# limit are made stronger. Only the moved and resized cells are legalized,
# and the nets that changed are routed again.
if {$closing_repair} {
  set block [ord::get_db_block]
  set spef [file join $results_dir 11_closing.spef]
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $spef
  read_spef $spef
  global_route -start_incremental
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set moved {}
  set nets {}

  # PORT BUFFERS BACK BESIDE THEIR PINS
  set rows [dbu [expr {$port_buffer_reach + $row_height}]]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$bterm getBBox]
    foreach iterm [$net getITerms] {
      set buffer [$iterm getInst]
      set box [$buffer getBBox]
      set target [expr {[$pin xCenter] - [$box dx] / 2}]
      if {![$buffer isDoNotTouch] || abs($target - [$box xMin]) <= [dbu $port_buffer_reach]
          || [get_property [get_pins [$buffer getName]/A] slack_max] >= 0} {
        continue
      }
      set taken 0
      foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < $target - [$box dx] || [$other_box xMin] > $target + 2 * [$box dx]
            || abs([$other_box yMin] - [$box yMin]) > $rows || [$other isDoNotTouch]
            || ![regexp {^BUF} [[$other getMaster] getName]]} {
          continue
        }
        set output [$other getFirstOutput]
        set input [[$other findITerm A] getNet]
        if {$output eq "NULL" || $input eq "NULL" || [[$output getNet] getSigType] ne "SIGNAL"
            || [llength [[$output getNet] getBTerms]] > 0
            || [get_property [get_pins [$other getName]/Y] slack_min] < $hold_spare} {
          continue
        }
        set inner [$output getNet]
        foreach load [$inner getITerms] {
          if {$load ne $output} {
            set kept [[$load getInst] isDoNotTouch]
            [$load getInst] setDoNotTouch 0
            $load disconnect
            $load connect $input
            [$load getInst] setDoNotTouch $kept
          }
        }
        odb::dbInst_destroy $other
        if {[$inner getWire] ne "NULL"} {
          odb::dbWire_destroy [$inner getWire]
        }
        odb::dbNet_destroy $inner
        lappend nets $input
        incr taken
      }
      $buffer setLocation $target [$box yMin]
      lappend moved $buffer
      puts "port buffer [$buffer getName] moved back beside [$bterm getName], $taken hold buffers taken out"
    }
  }

  # DRIVERS ON THE SCAN_MODE TREE
  unset_case_analysis [get_ports scan_mode]
  for {set round 0} {$round < 4} {incr round} {
    tee -variable violators {report_check_types -max_slew -violators}
    set drivers {}
    foreach {line name} [regexp -all -line -inline {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $violators] {
      set pin [get_pins $name]
      set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
      if {$driver ne ""} {
        lappend drivers [get_full_name [get_cells -of_objects $driver]]
      }
    }
    if {[llength $drivers] == 0} {
      break
    }
    foreach name [lsort -unique $drivers] {
      set inst [$block findInst $name]
      set stronger [stronger_cell [[$inst getMaster] getName]]
      if {$stronger ne ""} {
        $inst swapMaster [[ord::get_db] findMaster $stronger]
        puts "driver $name made stronger: $stronger"
      }
    }
  }
  set_case_analysis 0 [get_ports scan_mode]

  set changed $moved
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  puts "cells moved or resized: [llength $changed]"

  set statuses [dict create]
  foreach inst [$block getInsts] {
    if {$inst ni $changed} {
      dict set statuses [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }
  check_placement
  connect_supplies
  check_supplies

  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
  }
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "nets routed again: [llength [lsort -unique $nets]]"
  global_route -end_incremental
  set drc_report [file join $reports_dir 11_closing_drc.rpt]
  set route_options [list -output_drc $drc_report -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1 {*}[stage_options DETAILED_ROUTE_ARGS]]
  set violations [route_with_repair $route_options $drc_report]
  if {$violations > 0} {
    save_stage 11_closing_unclean
    error "$violations routing violations are left after the closing repair, listed in [file tail $drc_report]"
  }
}

save_stage 11_route_repair

# FIGURES
# Extraction drops the router's patches, so it comes after the save.
extract_parasitics -ext_model_file $extraction_rules
write_spef [file join $results_dir 11_route_repair.spef]
read_spef [file join $results_dir 11_route_repair.spef]
write_figures 11_route_repair
write_timing_reports 11_route_repair
