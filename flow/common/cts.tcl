set lef_only 1
source [file join [file dirname [info script]] platform.tcl]
source [file join $flow_dir common util.tcl]
source [file join $flow_dir common corners.tcl]
source [file join $flow_dir common stages.tcl]

open_stage 8_place
set block [ord::get_db_block]

# FENCES RELEASED
# New clock and repair buffers join no fence group, and the legalizer keeps
# them out of every fence. A repaired path between two relay channels then
# bounced between the north and south ends of a channel. Fences named in
# released_fences have placed their cells by now, so they are removed, and
# buffers for the cells inside can sit among them.
set released 0
foreach region [$block getRegions] {
  if {![info exists released_fences] || ![string match $released_fences [$region getName]]} {
    continue
  }
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  incr released
}
puts "fences released: $released"
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_max_fanout $max_fanout [current_design]

# The platform's clock wire is far more resistive than the M5 that the trunks take.
set_wire_rc -clock -layer $clock_wire_layer

# MEMORY CLOCKS
# The tree builder would give the memories a tree of their own, clocked well
# before the registers that they exchange data with. Each memory's clock pins
# are moved behind a buffer of their own beside the macro instead. The
# builder takes that buffer for one more sink of the register tree and
# balances the memory with the registers.
set memories 0
set pin_halo [expr {[info exists macro_pin_halo] ? $macro_pin_halo : $macro_halo}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_cells} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $memory_clock_pins && [$iterm getNet] ne "NULL"} {
      lappend pins $iterm
    }
  }
  if {[llength $pins] == 0} {
    continue
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $memory_clock_buffer] "memory_clock_buffer_[incr memories]"]
  set branch [new_net "memory_clock_$memories"]
  [$buffer findITerm A] connect [[lindex $pins 0] getNet]
  [$buffer findITerm Y] connect $branch
  set pin_x 0
  set pin_y 0
  foreach iterm $pins {
    set box [$iterm getBBox]
    incr pin_x [expr {[$box xCenter] / [llength $pins]}]
    incr pin_y [expr {[$box yCenter] / [llength $pins]}]
    $iterm disconnect
    $iterm connect $branch
  }

  # beside the pins, clear of the macro's halo
  set macro_box [$inst getBBox]
  set clearance [dbu [expr {$pin_halo + $site_width}]]
  if {abs($pin_x - [$macro_box xMin]) < abs($pin_x - [$macro_box xMax])} {
    set x [expr {[$macro_box xMin] - $clearance - [[$buffer getMaster] getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + $clearance}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
}
puts "memories clocked through a buffer of their own: $memories"
detailed_placement

# TREE
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_sink_cluster {*}[stage_options CTS_ARGS]

# LEAF BUFFERS NEAR THEIR REGISTERS
# The builder can leave a leaf buffer behind a clock gate up to 100 um from
# the registers that it drives, whose clock slew then misses the
# typical-corner limit. One far from its registers is moved to their middle
# before legalizing.
set moved_leaves 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $clock_buffers} {
    continue
  }
  set sinks [lsearch -all -inline -not -exact [$net getITerms] $driver]
  if {[llength $sinks] < 2} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set registers 1
  foreach iterm $sinks {
    if {![is_register [[[$iterm getInst] getMaster] getName]]} {
      set registers 0
      break
    }
    set box [[$iterm getInst] getBBox]
    incr sum_x [$box xCenter]
    incr sum_y [$box yCenter]
  }
  set buffer [$driver getInst]
  set center_x [expr {$sum_x / [llength $sinks]}]
  set center_y [expr {$sum_y / [llength $sinks]}]
  set box [$buffer getBBox]
  set distance [expr {abs($center_x - [$box xCenter]) + abs($center_y - [$box yCenter])}]
  if {!$registers || $distance < [dbu $leaf_buffer_reach]} {
    continue
  }
  $buffer setLocation [expr {$center_x - [$box dx] / 2}] [expr {$center_y - [$box dy] / 2}]
  incr moved_leaves
}
puts "leaf buffers moved to their registers: $moved_leaves"
detailed_placement

# SCAN ORDER BY CLOCK LEAF
# A shift path between registers on far branches of the tree misses hold by
# the derates on all that the branches don't share; before the reorder these
# paths took most of the hold buffers. Each chain keeps its registers, and
# takes those on one leaf net in a row, in the order in which it first
# reached the leaf.
set chains [read_chains [file join $results_dir $place_input.chains]]

# A chain must not end on the first stage of a synchronizer.
proc from_other_clock {inst root} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
    return 0
  }
  set source [$driver getInst]
  if {![is_register [[$source getMaster] getName]]} {
    return 0
  }
  return [expr {[clock_root [$source findITerm CLK]] ne $root}]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [lindex [cell_family [[$inst getMaster] getName]] 0]]
}

# The net that an input port's own buffer drives.
proc behind_port_buffer {port} {
  set net [port_net $port]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch] && [is_repeater $inst]} {
      return [[$inst getFirstOutput] getNet]
    }
  }
  return $net
}

set main_clock clk_core
set loose {}
set far_before 0
set far_after 0
set handle [open [file join $results_dir 9_cts.chains] w]
foreach chain $chains {
  lassign $chain index root names
  set leaves [dict create]
  set previous_leaf ""
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "chain $index lists $name, which the design lacks"
    }
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict lappend leaves $leaf $inst
    if {$leaf ne $previous_leaf} {
      incr far_before
    }
    set previous_leaf $leaf
  }
  set flops [concat {*}[dict values $leaves]]
  incr far_after [dict size $leaves]
  if {[from_other_clock [lindex $flops end] $root]} {
    set flops [linsert [lrange $flops 0 end-2] end [lindex $flops end] [lindex $flops end-1]]
  }

  # Repeaters that fed a scan input may be left with no load; they go below.
  # The chain starts behind the port's own buffer.
  set previous [behind_port_buffer "scan_in\[$index\]"]
  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    set old [$scan_input getNet]
    if {$old ne "NULL" && [set driver [$old getFirstOutput]] ne "NULL" && [is_repeater [$driver getInst]]} {
      lappend loose [[$driver getInst] getName]
    }
    $scan_input disconnect
    $scan_input connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [new_net "[$inst getName]_scan_q"]
    }
    set previous [$output getNet]
  }
  set out_buffer [[[port_net "scan_out\[$index\]"] getFirstOutput] getInst]
  set buffer_input [$out_buffer findITerm A]
  set old [$buffer_input getNet]
  if {$old ne "NULL" && [set driver [$old getFirstOutput]] ne "NULL" && [is_repeater [$driver getInst]]} {
    lappend loose [[$driver getInst] getName]
  }
  # A chain of another clock than the main one ends in a gate held by
  # scan_en. In functional mode its last register would otherwise reach a
  # port that is timed against the main clock, unsynchronized.
  if {$root ne $main_clock} {
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_gate_cell] "scan_out_gate_$index"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect [behind_port_buffer scan_en]
    set previous [new_net "scan_out_gate_${index}_net"]
    [$gate findITerm Y] connect $previous
    $gate setLocation [[$out_buffer getBBox] xMin] [[$out_buffer getBBox] yMin]
    $gate setPlacementStatus PLACED
  }

  # the port buffer is kept untouched by repair, not by this edit
  set kept [$out_buffer isDoNotTouch]
  $out_buffer setDoNotTouch 0
  $buffer_input disconnect
  $buffer_input connect $previous
  $out_buffer setDoNotTouch $kept

  puts $handle "chain $index clock $root length [llength $flops]"
  foreach inst $flops {
    puts $handle "  [$inst getName]"
  }
}
close $handle
puts "scan hops between leaf nets: $far_before before the reorder, $far_after after"

set removed 0
set loose [lsort -unique $loose]
while {[llength $loose] > 0} {
  set inst [$block findInst [lindex $loose 0]]
  set loose [lrange $loose 1 end]
  if {$inst eq "NULL" || [$inst isDoNotTouch]} {
    continue
  }
  set output [$inst getFirstOutput]
  set net [$output getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  if {$input ne "NULL" && [set driver [$input getFirstOutput]] ne "NULL" && [is_repeater [$driver getInst]]} {
    lappend loose [[$driver getInst] getName]
  }
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
  incr removed
}
puts "repeaters left without a load and removed: $removed"

# LEVEL'S OWN TREE EDITS
set level_cts [file join $flow_dir $level cts.tcl]
if {[file exists $level_cts]} {
  source $level_cts
}

# REPAIR WITH THE TREE
# Port budgets count from the mean clock arrival at the registers, which the
# constraints find once the tree is there.
set clock_tree_built 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
connect_supplies
check_supplies

# FIGURES
estimate_parasitics -placement
write_figures 9_cts
write_timing_reports 9_cts

save_stage 9_cts
