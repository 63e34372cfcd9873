set lef_only 1
source [file join [file dirname [info script]] .. common platform.tcl]
source [file join $flow_dir common util.tcl]
source [file join $flow_dir common corners.tcl]
source [file join $flow_dir common stages.tcl]

set clock_tree_built 1
read_db $::env(ECO_BASE_DB)
read_constraints $::env(SDC_FILE)
source $rc_script
read_spef $::env(ECO_BASE_SPEF)
set block [ord::get_db_block]
source $::env(ECO_PLAN)

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [string map {\\[ [ \\] ]} $name]]
  }
  if {$net eq "NULL"} {
    error "the base database has no net $name"
  }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "the base database has no instance $name"
  }
  return $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Where a net starts: its driving cell, or its port.
proc net_source {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [centre [$driver getInst]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xCenter] [$box yCenter]]
  }
  error "net [$net getName] has no driver"
}

# ARBITER PATHS
# The worst path through the arbiter's nets and the patch's: setup at SS,
# hold at FF.
proc arbiter_path {{side max}} {
  set nets {}
  foreach name $::eco_arbiter_nets {
    lappend nets [get_nets [[find_net $name] getName]]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[string match eco_* [$net getName]]} {
      lappend nets [get_nets [$net getName]]
    }
  }
  return [find_timing_paths -through $nets -path_delay $side -corner [expr {$side eq "max" ? "SS" : "FF"}]]
}
set base_arbiter_slack [get_property [arbiter_path] slack]
set base_arbiter_hold [get_property [arbiter_path min] slack]
puts [format "base arbiter slack: setup %.1f ps at SS, hold %.1f ps at FF" $base_arbiter_slack $base_arbiter_hold]

# The incremental route session opens before the first edit.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental

# READ SIGNALS
# A signal of the base netlist is read from its earliest copy among those
# with setup slack to spare, so that the new load costs no close path; if
# no copy has, from the one with the most slack. A signal with many copies,
# such as the reset, is read from the copy nearest the cell. Spare slack is
# counted above the arbiter's worst path, because a copy on that path has
# no slack to spare whatever its figure.
set read_slack_margin 30                  ;# ps
set read_slack_floor [expr {$base_arbiter_slack + $read_slack_margin}]
set read_cost [dict create]
dict for {signal names} $eco_signals {
  if {[llength $names] > 16} {
    continue
  }
  foreach name $names {
    set driver [[find_net $name] getFirstOutput]
    set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    set slack [get_property $pin slack_max]
    set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    dict set read_cost $name [expr {$slack >= $read_slack_floor ? $arrival : 1e6 - $slack}]
  }
}

# SPARE CELLS
# A spare is free while every input that it has is still tied.
proc tied {net} {
  if {$net eq "NULL"} {
    return 1
  }
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [string match TIELO* [[[$driver getInst] getMaster] getName]]}]
}

proc free_spare {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SI SE} && ![tied [$iterm getNet]]} {
      return 0
    }
  }
  return 1
}

set spares [dict create]
set spare_flops {}
foreach inst [$block getInsts] {
  if {![string match SPARE_* [$inst getName]] || [string match SPARE_TIE_* [$inst getName]] || ![free_spare $inst]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[is_register $master]} {
    lappend spare_flops $inst
  } else {
    dict lappend spares $master $inst
  }
}
set spare_flops [lmap name [lsort -dictionary [lmap inst $spare_flops {$inst getName}]] {$block findInst $name}]
puts "free spares: [llength $spare_flops] flops, [llength [concat {*}[dict values $spares]]] gates"

# SCAN CHAINS OF THE BASE
set chains [read_chains $::env(ECO_BASE_CHAINS)]

# AGE COUNT FLOPS
# Spare flops are already on a leaf of the tree and in a scan chain, so only
# their D input and their name change. A new flop joins the clock leaf of
# the clock register and its scan chain, right behind it. Every flop takes
# the register name of the ECO revision's netlist, which the equivalence
# check pairs by name.
set new_cells {}
set clock_reach 20.0                      ;# um
set renamed [dict create]
set flop_outputs {}
# The clock register is the arbiter's register with the earliest clock
# within reach of the grant logic: the top bit launches paths into the grant
# logic, and its own next state has time to spare.
set grant_x 0
set grant_y 0
set grant_nets 0
foreach gate $eco_gates {
  foreach {pin source} [lindex $gate 3] {
    if {[regexp {^cut:(.*)$} $source -> name]} {
      lassign [net_source [find_net $name]] x y
      incr grant_x $x
      incr grant_y $y
      incr grant_nets
    }
  }
}
set grant_point [list [expr {$grant_x / $grant_nets}] [expr {$grant_y / $grant_nets}]]
set clock_register ""
foreach name $eco_clock_registers {
  set inst [find_inst $name]
  if {[$inst findITerm CLK] eq "NULL" || [distance [centre $inst] $grant_point] > [dbu $clock_reach]} {
    continue
  }
  set clock [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
  if {$clock_register eq "" || $clock < $earliest} {
    set clock_register $inst
    set earliest $clock
  }
}
if {$clock_register eq ""} {
  error "no register of the arbiter lies within $clock_reach um of the grant logic"
}
puts [format "clock register %s, clock at %.1f ps" [$clock_register getName] $earliest]
# The new flop's QN drives the top bit's gates and masks beside the grant
# logic in the same cycle, so it takes a stronger flop than the spares.
set new_flop_master SDFHx4_ASAP7_75t_L
set spare_flop_count [llength [lsearch -all -index 2 $eco_flops spare]]
if {[llength $spare_flops] < $spare_flop_count} {
  error "$spare_flop_count spare flops are needed and [llength $spare_flops] are free"
}
foreach entry $eco_flops {
  lassign $entry name data place
  if {$place eq "spare"} {
    set flop [lindex $spare_flops [dict size $renamed]]
    dict set renamed [$flop getName] $name
    if {![$flop rename $name]} {
      error "spare flop [$flop getName] cannot take the name $name"
    }
    lappend flop_outputs [[$flop findITerm QN] getNet]
    continue
  }

  set flop [odb::dbInst_create $block [[ord::get_db] findMaster $new_flop_master] $name]
  set box [$clock_register getBBox]
  $flop setLocation [$box xMax] [$box yMin]
  $flop setPlacementStatus PLACED
  lappend new_cells $flop
  [$flop findITerm CLK] connect [[$clock_register findITerm CLK] getNet]
  [$flop findITerm SE] connect [[$clock_register findITerm SE] getNet]

  # into the chain behind the clock register
  set found -1
  for {set index 0} {$index < [llength $chains]} {incr index} {
    set position [lsearch -exact [lindex $chains $index 2] [$clock_register getName]]
    if {$position >= 0} {
      set found $index
      break
    }
  }
  if {$found < 0} {
    error "no scan chain holds [$clock_register getName]"
  }
  lassign [lindex $chains $found] chain_number chain_root names
  if {[llength $names] + 1 > $scan_chain_limit} {
    error "chain $chain_number holds [llength $names] flops and takes no more"
  }
  if {$position + 1 < [llength $names]} {
    set next [[find_inst [lindex $names [expr {$position + 1}]]] findITerm SI]
  } else {
    set next [[[[port_net "scan_out\[$chain_number\]"] getFirstOutput] getInst] findITerm A]
  }
  set scan_net [[$clock_register findITerm QN] getNet]
  if {[$next getNet] ne $scan_net} {
    error "the chain file does not match the netlist behind [$clock_register getName]"
  }
  set output [new_net "${name}_qn"]
  $next disconnect
  $next connect $output
  [$flop findITerm SI] connect $scan_net
  [$flop findITerm QN] connect $output
  lset chains $found 2 [linsert $names [expr {$position + 1}] $name]
  puts "new flop $name on [[[$flop findITerm CLK] getNet] getName], chain $chain_number behind [$clock_register getName]"
  lappend flop_outputs $output
}
set flop_area [centre [lindex $spare_flops 0]]

# PATCH CELLS
# Spare gates go nearest the first age flop. A new cell goes beside the
# source of its first input.
proc anchor_point {pins} {
  set source [lindex $pins 1]
  if {[regexp {^pin:(.*):([^:]+)$} $source -> inst pin]} {
    return [centre [find_inst $inst]]
  } elseif {[regexp {^(cut|net):(.*)$} $source -> kind name]} {
    return [net_source [find_net $name]]
  } elseif {[regexp {^age_n\[(\d)\]$} $source -> bit]} {
    return [net_source [lindex $::flop_outputs $bit]]
  } elseif {[dict exists $::patch_nets $source]} {
    return [net_source [dict get $::patch_nets $source]]
  } elseif {[dict exists $::eco_signals $source]} {
    return [net_source [find_net [lindex [dict get $::eco_signals $source] 0]]]
  }
  error "no place for a gate whose first input is $source"
}

set patch_nets [dict create]
set patch_cells {}
set spare_used {}
set routed_nets {}
foreach gate $eco_gates {
  lassign $gate name cell place pins
  set master_name ${cell}_ASAP7_75t_L
  if {$place eq "spare"} {
    if {![dict exists $spares $master_name] || [llength [dict get $spares $master_name]] == 0} {
      error "no free spare $master_name for $name"
    }
    set candidates [dict get $spares $master_name]
    set best [lindex $candidates 0]
    foreach inst $candidates {
      if {[distance [centre $inst] $flop_area] < [distance [centre $best] $flop_area]} {
        set best $inst
      }
    }
    dict set spares $master_name [lsearch -all -inline -not -exact $candidates $best]
    set inst $best
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend routed_nets [$iterm getNet]
        $iterm disconnect
      }
    }
    lappend spare_used $inst
  } elseif {$place eq "new"} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "the library has no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master "eco_$name"]
    lassign [anchor_point $pins] x y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    lappend new_cells $inst
  } else {
    error "gate $name has an unknown place $place"
  }
  set output [new_net "eco_${name}_out"]
  [$inst findITerm Y] connect $output
  dict set patch_nets $name $output
  lappend patch_cells [list $inst $pins]
}
puts "patch cells: [llength $spare_used] spares, [llength $new_cells] new"

# CUTS
# The loads of each cut net, or a masked input of its driver, move to the
# override, before any patch cell reads the cut net itself.
set masked_nets [dict create]
foreach entry $patch_cells {
  lassign $entry inst pins
  foreach {pin source} $pins {
    if {[regexp {^pin:(.*):([^:]+)$} $source -> driver_name driver_pin]} {
      set iterm [[find_inst $driver_name] findITerm $driver_pin]
      set original [$iterm getNet]
      dict set masked_nets $source $original
      $iterm disconnect
      $iterm connect [[$inst findITerm Y] getNet]
      puts "mask $driver_name/$driver_pin: from [$original getName] to [[[$inst findITerm Y] getNet] getName]"
      lappend routed_nets $original
      continue
    }
    if {![regexp {^cut:(.*)$} $source -> name]} {
      continue
    }
    set root [find_net $name]
    set override [[$inst findITerm Y] getNet]
    set moved 0
    foreach iterm [$root getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $override
        incr moved
      }
    }
    if {[llength [$root getBTerms]] > 0} {
      error "cut net [$root getName] reaches a port"
    }
    puts "cut [$root getName]: $moved loads to [$override getName]"
    lappend routed_nets $root
  }
}

# Inputs of the grant logic that the plan masks pin by pin.
foreach move $eco_moves {
  lassign $move inst_name pin name
  set iterm [[find_inst $inst_name] findITerm $pin]
  lappend routed_nets [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $patch_nets $name]
  puts "mask $inst_name/$pin: to [[dict get $patch_nets $name] getName]"
}

# INPUTS
foreach entry $patch_cells {
  lassign $entry inst pins
  foreach {pin source} $pins {
    if {[dict exists $masked_nets $source]} {
      set net [dict get $masked_nets $source]
    } elseif {[regexp {^(cut|net):(.*)$} $source -> kind name]} {
      set net [find_net $name]
    } elseif {[regexp {^age_n\[(\d)\]$} $source -> bit]} {
      set net [lindex $flop_outputs $bit]
    } elseif {[dict exists $patch_nets $source]} {
      set net [dict get $patch_nets $source]
    } elseif {[dict exists $eco_signals $source]} {
      set net ""
      foreach name [dict get $eco_signals $source] {
        set candidate [find_net $name]
        if {[dict exists $read_cost $name]} {
          set cost [dict get $read_cost $name]
        } else {
          set cost [distance [net_source $candidate] [centre $inst]]
        }
        if {$net eq "" || $cost < $best} {
          set net $candidate
          set best $cost
        }
      }
    } else {
      error "[$inst getName] pin $pin reads $source, which the plan does not define"
    }
    [$inst findITerm $pin] connect $net
    lappend routed_nets $net
  }
}

foreach entry $eco_flops {
  lassign $entry name data
  set flop [find_inst $name]
  set d [$flop findITerm D]
  lappend routed_nets [$d getNet]
  $d disconnect
  $d connect [dict get $patch_nets $data]
}
lappend routed_nets {*}$flop_outputs {*}[dict values $patch_nets]
foreach flop $new_cells {
  if {[is_register [[$flop getMaster] getName]]} {
    foreach pin {CLK SE SI} {
      lappend routed_nets [[$flop findITerm $pin] getNet]
    }
  }
}

# LEGALIZATION
# Only the new cells may move: every other cell is locked while the placer
# finds them sites, and gets its status back after.
if {[llength $new_cells] > 0} {
  remove_fillers
  set statuses [dict create]
  foreach inst [$block getInsts] {
    if {$inst in $new_cells} {
      continue
    }
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }
  foreach inst $new_cells {
    lassign [centre $inst] x y
    puts [format "new cell %s at %.3f %.3f" [$inst getName] [microns $x] [microns $y]]
  }
}
check_placement
connect_supplies
check_supplies

# INCREMENTAL ROUTE
set routed_nets [lsort -unique [lsearch -all -inline -not -exact $routed_nets NULL]]
set ripped 0
foreach net $routed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr ripped
  }
}
puts "nets routed again: [llength $routed_nets], of which $ripped had wires"
tee -variable route_messages {global_route -end_incremental -verbose}

if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $route_messages -> over_x over_y overflow]} {
  error "the incremental global route printed no congestion table"
}
if {$overflow > 0} {
  error "the incremental global route leaves $overflow gcell edges over capacity"
}
puts "incremental global route overflow: $overflow"

# DETAILED ROUTE
# The router keeps the sound wires of the base and routes the nets that lost
# theirs. Nets that a marker names lose their wires again, for a few rounds.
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
    lappend markers $nets
  }
  return $markers
}

set drc_report [file join $reports_dir eco_route_drc.rpt]
set route_options [list -output_drc $drc_report -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1 {*}[stage_options DETAILED_ROUTE_ARGS]]
detailed_route {*}$route_options
set markers [route_markers $drc_report]
for {set round 1} {[llength $markers] > 0 && $round <= $route_repair_rounds} {incr round} {
  set ripped 0
  foreach name [lsort -unique [concat {*}$markers]] {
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
  detailed_route {*}$route_options
  set markers [route_markers $drc_report]
}
set violations [llength $markers]
if {$violations > 0} {
  save_stage eco_route_unclean
  error "$violations routing violations are left, listed in [file tail $drc_report]"
}
puts "routing violations left: $violations"

# TIMING RECOVERY
# On extracted wires, the arbiter's worst path may not lose slack to the
# patch. Where it has, a cell on it takes a faster threshold flavour in
# place: the flavours share their footprint and pins, so nothing moves and
# no wire changes. The patch's own cells go first, slowest first, and only
# then cells of the base.
set spef [file join $results_dir eco_route.spef]
extract_parasitics -ext_model_file $extraction_rules
write_spef $spef
read_spef $spef
set faster {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
set swaps {}
set patch_names [lmap inst [concat $new_cells $spare_used] {$inst getName}]
for {set round 0} {$round < 20} {incr round} {
  set path [arbiter_path]
  set slack [get_property $path slack]
  if {$slack >= $base_arbiter_slack} {
    break
  }
  set best ""
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output" && $previous ne ""} {
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      lassign [cell_family [[$inst getMaster] getName]] family tag
      if {$inst ne "NULL" && [dict exists $faster $tag] && ![is_register [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        set rank [list [expr {[$inst getName] in $patch_names}] [expr {$arrival - $previous}]]
        if {$best eq "" || [lindex $rank 0] > [lindex $top 0] ||
            ([lindex $rank 0] == [lindex $top 0] && [lindex $rank 1] > [lindex $top 1])} {
          set best $inst
          set top $rank
        }
      }
    }
    set previous $arrival
  }
  set longest [lindex $top 1]
  if {$best eq ""} {
    break
  }
  lassign [cell_family [[$best getMaster] getName]] family tag
  set master [[ord::get_db] findMaster $family[dict get $faster $tag]]
  puts [format "recovery: %s from %s to %s (%.1f ps on a path of %.1f ps slack)" [$best getName] \
    [[$best getMaster] getName] [$master getName] $longest $slack]
  $best swapMaster $master
  lappend swaps [$best getName]
}
set slack [get_property [arbiter_path] slack]
set hold [get_property [arbiter_path min] slack]
puts [format "arbiter slack: setup %.1f ps at SS (base %.1f), hold %.1f ps at FF (base %.1f), %d cells of faster flavour" \
  $slack $base_arbiter_slack $hold $base_arbiter_hold [llength $swaps]]
if {$slack < $base_arbiter_slack || $hold < $base_arbiter_hold} {
  save_stage eco_route_slow
  error "the arbiter's paths are slower than in the base"
}

# SCAN CHAINS
# The chain list of the base, with the spare flops under their new names and
# the new flop in its place.
set chains [lmap chain $chains {
  lassign $chain index root names
  list $index $root [lmap name $names {expr {[dict exists $renamed $name] ? [dict get $renamed $name] : $name}}]
}]
write_chains [file join $results_dir 9_cts.chains] $chains

# The antenna, fill and final stages of the base flow go on from here, so
# the routed database takes the name that the antenna stage reads.
save_stage 11_route_repair
puts "patch: [llength $spare_used] spare gates and [dict size $renamed] spare flops used, [llength $new_cells] cells added"
