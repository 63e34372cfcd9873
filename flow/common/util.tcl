# STAGE DATABASES
proc open_stage {name} {
  read_db [file join $::results_dir $name.odb]
  read_constraints $::env(SDC_FILE)
  source $::rc_script
}

# TOOL HOOKS
# A step that needs a command of the layout tool's own, beyond OpenROAD's,
# sources the file that the environment variable HOOK_NAME names, if any.
proc stage_hook {name} {
  set variable HOOK_[string toupper $name]
  if {![info exists ::env($variable)]} {
    return 0
  }
  uplevel #0 [list source $::env($variable)]
  return 1
}

proc save_stage {name {with_def 0}} {
  write_db [file join $::results_dir $name.odb]
  if {$with_def} {
    write_def [file join $::results_dir $name.def]
  }
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# CONSTRAINTS
# A constraint whose object list matches nothing, or that does nothing, stops
# the flow: its warning alone would scroll past.
proc read_constraints {file} {
  tee -variable messages [list read_sdc $file]
  set empty [regexp -all -line -inline {^\[WARNING STA-\d+\] .*(?:not found|does nothing).*$} $messages]
  if {[llength $empty] > 0} {
    error "[llength $empty] constraints in $file match nothing, first: [lindex $empty 0]"
  }
}

# Every endpoint must be timed and every register clocked, once the scan
# chains are stitched.
proc check_constraint_cover {} {
  tee -variable messages {check_setup -unconstrained_endpoints -no_clock}
  set gaps [regexp -all -line -inline {^Warning: .*$} $messages]
  if {[llength $gaps] > 0} {
    check_setup -unconstrained_endpoints -no_clock -verbose > [file join $::reports_dir constraint_gaps.txt]
    error "constraints leave gaps: [join $gaps { }] (listed in constraint_gaps.txt)"
  }
}

# Every supply pin is on its net.
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are on no net"
  }
}

# CELL NAMES
# Library cells end in a Vt tag (_ASAP7_75t_L, _R, _SL), which scan swaps keep.
proc cell_family {master_name} {
  if {![regexp {^(.*?)(_ASAP7_75t_[A-Z]+)$} $master_name -> family tag]} {
    return [list $master_name ""]
  }
  return [list $family $tag]
}

proc scan_master_name {master_name} {
  lassign [cell_family $master_name] family tag
  if {![dict exists $::scan_equivalents $family]} {
    return ""
  }
  return "[dict get $::scan_equivalents $family]$tag"
}

# CLOCK ROOTS
# Walks back from a clock pin through buffers, inverters and clock gates to
# the port or cell that starts the clock.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "unconnected"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "undriven"
    }
    set inst [$driver getInst]
    lassign [cell_family [[$inst getMaster] getName]] family
    if {[string match ICG* $family]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $family]} {
      set iterm [$inst findITerm A]
    } else {
      return [$inst getName]
    }
  }
  return "deep"
}

# MACROS
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Puts a macro's lower left corner at x y (microns) on the site grid in x and
# on the M4 track pitch in y, so that its edge pins meet the tracks. With
# abut set it may touch a macro placed before it.
proc put_macro {inst x y orient {abut 0}} {
  set core [[ord::get_db_block] getCoreArea]
  set core_x [microns [$core xMin]]
  set x [expr {$core_x + round(($x - $core_x) / $::site_width) * $::site_width}]
  set y [expr {round($y / $::macro_y_pitch) * $::macro_y_pitch}]
  if {$y < [microns [$core yMin]]} {
    set y [expr {$y + $::macro_y_pitch}]
  }
  if {$y + [macro_height $inst] > [microns [$core yMax]]} {
    set y [expr {$y - $::macro_y_pitch}]
  }
  set options [list -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact]
  if {$abut} {
    # the placer takes touching edges for an overlap
    lappend options -allow_overlap
  }
  place_macro {*}$options
  $inst setPlacementStatus FIRM
}

# The side, west or east, on which a macro's signal pins lie.
proc macro_pin_side {inst} {
  set pin_x 0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      incr pin_x [[$iterm getBBox] xCenter]
      incr pins
    }
  }
  if {$pins == 0} {
    error "macro [$inst getName] has no signal pins"
  }
  return [expr {$pin_x / $pins < [[$inst getBBox] xCenter] ? "west" : "east"}]
}

# The edge that carries a macro's pins may get a wider halo, macro_pin_halo,
# so that its pins can be reached from M2 to M4 between the cells.
proc add_macro_halos {} {
  set halo [dbu $::macro_halo]
  set pin_halo $halo
  if {[info exists ::macro_pin_halo]} {
    set pin_halo [dbu $::macro_pin_halo]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lassign [list $halo $halo $halo $halo] west south east north
    set [macro_pin_side $inst] $pin_halo
    odb::dbBox_create $inst [expr {-$west}] [expr {-$south}] $east $north
  }
}

# Each macro lies inside the core, on the manufacturing grid, and overlaps no
# other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isPlaced]} {
      error "macro $name is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        error "macros $name and $other_name overlap"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc macro_width {inst} {
  return [microns [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
  return [microns [[$inst getMaster] getHeight]]
}

# Outlines of the macros, with macros that abut edge to edge in a column or a
# row, or stand less than 0.1 um apart, joined into one box.
proc macro_stacks {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  set joined 1
  while {$joined} {
    set joined 0
    for {set i 0} {$i < [llength $boxes] && !$joined} {incr i} {
      for {set j 0} {$j < [llength $boxes] && !$joined} {incr j} {
        lassign [lindex $boxes $i] ax0 ay0 ax1 ay1
        lassign [lindex $boxes $j] bx0 by0 bx1 by1
        set column [expr {$i != $j && abs($ax0 - $bx0) < 0.06 && abs($ax1 - $bx1) < 0.06 && abs($ay1 - $by0) < 0.1}]
        set row [expr {$i != $j && abs($ay0 - $by0) < 0.06 && abs($ay1 - $by1) < 0.06 && abs($ax1 - $bx0) < 0.1}]
        if {$column || $row} {
          set union [list [expr {min($ax0, $bx0)}] [expr {min($ay0, $by0)}] [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}]]
          set boxes [lreplace $boxes [expr {max($i, $j)}] [expr {max($i, $j)}]]
          set boxes [lreplace $boxes [expr {min($i, $j)}] [expr {min($i, $j)}] $union]
          set joined 1
        }
      }
    }
  }
  return $boxes
}

# CHANNEL MOUTHS
# A channel is a gap narrower than channel_limit between two macros, or
# between a macro and the core edge, with rows in it. Each open end of it
# gets a soft blockage, so that global placement does not pack the ends where
# every wire out of the channel must pass.
proc block_channel_mouths {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  lassign [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]] \
    core_lx core_ly core_ux core_uy
  set walls [lmap box [macro_stacks] {linsert $box 0 macro}]
  lappend walls [list edge [expr {$core_lx - 1}] $core_ly $core_lx $core_uy]
  lappend walls [list edge $core_ux $core_ly [expr {$core_ux + 1}] $core_uy]
  lappend walls [list edge $core_lx [expr {$core_ly - 1}] $core_ux $core_ly]
  lappend walls [list edge $core_lx $core_uy $core_ux [expr {$core_uy + 1}]]
  set least [expr {2 * $::macro_halo + $::row_height}]
  set mouths {}
  foreach low $walls {
    foreach high $walls {
      if {$low eq $high || ([lindex $low 0] eq "edge" && [lindex $high 0] eq "edge")} {
        continue
      }
      lassign $low -> lx0 ly0 lx1 ly1
      lassign $high -> hx0 hy0 hx1 hy1
      # high above low
      set from [expr {max($lx0, $hx0)}]
      set to [expr {min($lx1, $hx1)}]
      set gap [expr {$hy0 - $ly1}]
      if {$to - $from > $::row_height && $gap > $least && $gap < $::channel_limit} {
        set depth [expr {min($::mouth_depth, ($to - $from) / 2.0)}]
        if {$from > $core_lx + $::macro_halo} {
          lappend mouths [list $from $ly1 [expr {$from + $depth}] $hy0]
        }
        if {$to < $core_ux - $::macro_halo} {
          lappend mouths [list [expr {$to - $depth}] $ly1 $to $hy0]
        }
      }
      # high to the right of low
      set from [expr {max($ly0, $hy0)}]
      set to [expr {min($ly1, $hy1)}]
      set gap [expr {$hx0 - $lx1}]
      if {$to - $from > $::row_height && $gap > $least && $gap < $::channel_limit} {
        set depth [expr {min($::mouth_depth, ($to - $from) / 2.0)}]
        if {$from > $core_ly + $::macro_halo} {
          lappend mouths [list $lx1 $from $hx0 [expr {$from + $depth}]]
        }
        if {$to < $core_uy - $::macro_halo} {
          lappend mouths [list $lx1 [expr {$to - $depth}] $hx0 $to]
        }
      }
    }
  }
  foreach mouth $mouths {
    create_blockage -region $mouth -soft
  }
  return $mouths
}

# SUPPLIES
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# NETLIST EDITS
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "the design has no port $name"
  }
  return [$bterm getNet]
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc is_register {master_name} {
  lassign [cell_family $master_name] family
  return [regexp {^(DFF|SDF|DHL|DLL)} $family]
}

# ROUTING VIOLATIONS
# Markers of a violation report, each as its box in microns and the signal
# nets that it names.
proc route_markers {report} {
  set handle [open $report r]
  set text [read $handle]
  close $handle
  set markers {}
  foreach entry [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
    set nets {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $entry] {
      if {$name ni {VDD VSS}} {
        lappend nets $name
      }
    }
    if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $entry -> x0 y0 x1 y1]} {
      error "a marker in [file tail $report] has no box"
    }
    lappend markers [list [list $x0 $y0 $x1 $y1] $nets]
  }
  return $markers
}

# Signal nets with a pin within reach of a box, macro pins included.
proc nets_near {box reach} {
  lassign [lmap value $box {dbu $value}] x0 y0 x1 y1
  set reach [dbu $reach]
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set inst_box [$inst getBBox]
    if {[$inst_box xMax] < $x0 - $reach || [$inst_box xMin] > $x1 + $reach ||
        [$inst_box yMax] < $y0 - $reach || [$inst_box yMin] > $y1 + $reach} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [$iterm getBBox]
      if {[$pin xMax] >= $x0 - $reach && [$pin xMin] <= $x1 + $reach &&
          [$pin yMax] >= $y0 - $reach && [$pin yMin] <= $y1 + $reach} {
        lappend nets [$net getName]
      }
    }
  }
  return $nets
}

# Detailed routing with repair rounds. The nets that a marker names, and
# those with pins close by, lose their wires and are routed again, for a few
# rounds at most: a fresh start round them has closed knots at macro pins
# that the router's own rounds left. Markers between fixed shapes alone name
# no net and end the rounds. The count of markers left is returned.
proc route_with_repair {options report} {
  set block [ord::get_db_block]
  detailed_route {*}$options
  set markers [route_markers $report]
  for {set round 1} {[llength $markers] > 0 && $round <= $::route_repair_rounds} {incr round} {
    set names {}
    foreach marker $markers {
      lassign $marker box named
      if {[llength $named] > 0} {
        lappend names {*}$named {*}[nets_near $box $::route_repair_reach]
      }
    }
    set ripped 0
    foreach name [lsort -unique $names] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr ripped
      }
    }
    puts "repair round $round: [llength $markers] violations, wires of $ripped nets removed"
    if {$ripped == 0} {
      break
    }
    detailed_route {*}$options
    set markers [route_markers $report]
  }
  return [llength $markers]
}

# The next drive of a cell's family in the same threshold flavour, or an
# empty string at the strongest.
proc stronger_cell {name} {
  if {![regexp {^(.*x)(\d+)(f?_ASAP7_75t_\w+)$} $name -> family drive rest]} {
    return ""
  }
  set best ""
  foreach master [get_lib_cells ${family}*[string range $rest [string first _ $rest] end]] {
    set candidate [get_name $master]
    if {[regexp "^[string map {. \\.} $family](\\d+)f?_" $candidate -> other] && $other > $drive
        && ($best eq "" || $other < $best_drive)} {
      set best $candidate
      set best_drive $other
    }
  }
  return $best
}

# SCAN CHAIN FILES
# A chain file holds a line "chain INDEX clock ROOT length N" for each chain,
# followed by its flops, one a line, from scan_in to scan_out. A chain is
# kept as the list {index root names}.
proc read_chains {file} {
  set handle [open $file r]
  set chains {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^chain (\d+) clock (\S+) length \d+} $line -> index root]} {
      lappend chains [list $index $root {}]
    } else {
      lset chains end 2 [concat [lindex $chains end 2] [list [string trim $line]]]
    }
  }
  close $handle
  return $chains
}

proc write_chains {file chains} {
  set handle [open $file w]
  foreach chain $chains {
    lassign $chain index root names
    puts $handle "chain $index clock $root length [llength $names]"
    foreach name $names {
      puts $handle "  $name"
    }
  }
  close $handle
}
