source [file join [file dirname [info script]] platform.tcl]
source [file join $flow_dir common util.tcl]

open_stage 5_global_place
set block [ord::get_db_block]

# SCAN FLOPS BY CLOCK
set scan_masters [lsort -unique [lmap {plain scan} $scan_equivalents {set scan}]]
set domains [dict create]
foreach inst [$block getInsts] {
  lassign [cell_family [[$inst getMaster] getName]] family
  if {$family in $scan_masters && ![string match SPARE_* [$inst getName]]} {
    dict lappend domains [clock_root [$inst findITerm CLK]] $inst
  }
}
foreach root [dict keys $domains] {
  if {[$block findBTerm $root] eq "NULL"} {
    error "scan flops clocked from $root, which is no clock port"
  }
}

# CHAINS PER CLOCK
# No chain mixes clocks. Each clock gets the chains that its flop count needs
# at scan_chain_limit, and the rest go to the clocks with the longest chains.
set chain_counts [dict create]
set needed 0
dict for {root flops} $domains {
  set count [expr {int(ceil([llength $flops] / double($scan_chain_limit)))}]
  dict set chain_counts $root $count
  incr needed $count
}
if {$needed > $scan_chains} {
  error "$needed chains of at most $scan_chain_limit flops are needed, only $scan_chains are there"
}
for {} {$needed < $scan_chains} {incr needed} {
  set longest ""
  dict for {root count} $chain_counts {
    set length [expr {[llength [dict get $domains $root]] / double($count)}]
    if {$longest eq "" || $length > $best} {
      set longest $root
      set best $length
    }
  }
  dict incr chain_counts $longest
}

# ORDER BY LOCATION
# A clock's flops are cut into stripes of equal count from south to north.
# Each chain runs east through the lower half of its stripe and back west
# through the upper half, so that it starts and ends near the west edge, where
# the scan ports are.
proc flop_x {inst} {
  return [[$inst getBBox] xCenter]
}

proc flop_y {inst} {
  return [[$inst getBBox] yCenter]
}

proc by_y {a b} {
  return [expr {[flop_y $a] - [flop_y $b]}]
}

proc by_x {a b} {
  return [expr {[flop_x $a] - [flop_x $b]}]
}

set chains {}
foreach root [lsort [dict keys $chain_counts]] {
  set flops [lsort -command by_y [dict get $domains $root]]
  set count [dict get $chain_counts $root]
  set total [llength $flops]
  for {set k 0} {$k < $count} {incr k} {
    set stripe [lrange $flops [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
    set half [expr {[llength $stripe] / 2}]
    set outward [lsort -command by_x [lrange $stripe 0 [expr {$half - 1}]]]
    set inward [lreverse [lsort -command by_x [lrange $stripe $half end]]]
    lappend chains [list $root [concat $outward $inward]]
  }
}

# A chain must not end on the first stage of a synchronizer, whose D comes
# from another clock: its scan output would then be a crossing.
proc from_other_clock {inst root} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set source [$driver getInst]
  if {![is_register [[$source getMaster] getName]]} {
    return 0
  }
  return [expr {[clock_root [$source findITerm CLK]] ne $root}]
}

# STITCH
# Every scan flop of the library has only QN, so each stage inverts; the chain
# file lists the order for the shift test.
set stitched {}
set index 0
foreach chain $chains {
  lassign $chain root flops
  if {[from_other_clock [lindex $flops end] $root]} {
    set flops [linsert [lrange $flops 0 end-2] end [lindex $flops end] [lindex $flops end-1]]
  }
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [new_net "[$inst getName]_scan_q"]
    }
    set previous [$output getNet]
  }

  # The RTL ties scan_out low. A buffer on the port is kept and fed from the
  # chain, anything else driving the port gives way to a new buffer.
  set out_net [port_net "scan_out\[$index\]"]
  set driver [$out_net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [lindex [cell_family [[[$driver getInst] getMaster] getName]] 0]]} {
    set buffer [$driver getInst]
    [$buffer findITerm A] disconnect
  } else {
    if {$driver ne "NULL"} {
      $driver disconnect
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_buffer_cell] "scan_out_buffer_$index"]
    [$buffer findITerm Y] connect $out_net
    set last [[lindex $flops end] getBBox]
    $buffer setLocation [$last xMin] [$last yMin]
    $buffer setPlacementStatus PLACED
  }
  [$buffer findITerm A] connect $previous

  lappend stitched [list $index $root [lmap inst $flops {$inst getName}]]
  puts "chain $index: $root, [llength $flops] flops"
  incr index
}
write_chains [file join $results_dir 6_scan_stitch.chains] $stitched

# tie cells that only held the scan outputs low
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    set output [$inst getFirstOutput]
    set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
  }
}

# SCAN ENABLE TREE
# scan_en reaches every scan flop and clock gate. A buffer takes each group of
# scan_enable_fanout loads in placement order, level by level, until the net
# drives no more than that.
set scan_enable_buffers 0
proc buffer_level {net} {
  set block [ord::get_db_block]
  set loads [lsort -command compare_load_position [lmap iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {set iterm} else {continue}
  }]]
  if {[llength $loads] <= $::scan_enable_fanout} {
    return 0
  }
  set groups 0
  for {set first 0} {$first < [llength $loads]} {incr first $::scan_enable_fanout} {
    set group [lrange $loads $first [expr {$first + $::scan_enable_fanout - 1}]]
    set name "scan_enable_[incr ::scan_enable_buffers]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_buffer_cell] $name]
    set branch [new_net "${name}_net"]
    set x 0
    set y 0
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $branch
      set box [[$iterm getInst] getBBox]
      incr x [$box xCenter]
      incr y [$box yCenter]
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr groups
  }
  return $groups
}

proc load_key {iterm} {
  set box [[$iterm getInst] getBBox]
  set band [expr {[$box yCenter] / [dbu $::scan_enable_band]}]
  set x [expr {$band % 2 ? -[$box xCenter] : [$box xCenter]}]
  return [list $band $x]
}

proc compare_load_position {a b} {
  lassign [load_key $a] band_a x_a
  lassign [load_key $b] band_b x_b
  if {$band_a != $band_b} {
    return [expr {$band_a - $band_b}]
  }
  return [expr {$x_a < $x_b ? -1 : ($x_a > $x_b)}]
}

# Placement may have buffered part of the net already, so every net of the
# tree below the port is looked at.
set nets [list [port_net scan_en]]
set added 0
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  while {[set groups [buffer_level $net]] > 0} {
    incr added $groups
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      lappend nets [[$inst getFirstOutput] getNet]
    }
  }
}
puts "scan_en tree: $added buffers added"
connect_supplies
check_supplies
check_constraint_cover

save_stage 6_scan_stitch
