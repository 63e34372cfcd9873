# Run in OpenROAD: CHECK_STAGE=floorplan with the DEF written after the scan
# swap, or CHECK_STAGE=placed with the placed DEF. CHECK_CASE names a file
# that edits the design before the checks, for the failing cases.

set lef_only 1
source [file join [file dirname [info script]] .. flow common platform.tcl]

# TARGETS
set targets [dict create \
  slice [dict create utilization 46.0 utilization_tolerance 0.5 chains 24 signal_layer M5 supply_layers {}] \
  top   [dict create chains 6 signal_layer M7 supply_layers {M8 M9} slices 4 channel 12.0]]
set chain_limit 1000
set scan_enable_fanout_limit 32
set spare_flops_least 8
set spare_gates_least 90
# The ECO revision checks what its patch left of the spares
if {[info exists ::env(CHECK_SPARE_FLOPS)] && $::env(CHECK_SPARE_FLOPS) ne ""} {
  set spare_flops_least $::env(CHECK_SPARE_FLOPS)
}
set target [dict get $targets $level]

source [file join [file dirname [info script]] check_common.tcl]

foreach name {CHECK_STAGE CHECK_DEF} {
  if {![info exists ::env($name)]} {
    error "environment variable $name is not set"
  }
}
set stage $::env(CHECK_STAGE)
if {![file exists $::env(CHECK_DEF)]} {
  error "no DEF at $::env(CHECK_DEF)"
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
proc family {master_name} {
  regsub {_ASAP7_75t_[A-Z]+$} $master_name {} family
  return $family
}
proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
lassign $core core_x0 core_y0 core_x1 core_y1
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]
proc macros_named {master_name} {
  return [lmap inst $::macros {expr {[[$inst getMaster] getName] eq $master_name ? $inst : [continue]}}]
}

# FLOW SETTINGS
verdict [expr {$max_routing_layer eq [dict get $target signal_layer]}] settings_signal_layer \
  "highest signal layer $max_routing_layer, target [dict get $target signal_layer]"
verdict [expr {$scan_chains == [dict get $target chains]}] settings_chains \
  "$scan_chains chains set, target [dict get $target chains]"
verdict [expr {$scan_chain_limit <= $chain_limit}] settings_chain_limit \
  "chains of at most $scan_chain_limit set, target $chain_limit"
if {$level eq "slice"} {
  verdict [expr {$core_utilization == [dict get $target utilization]}] settings_utilization \
    "core sized at $core_utilization %, target [dict get $target utilization] %"
} else {
  verdict [expr {$slice_channel <= [dict get $target channel]}] settings_channel \
    "channel set to $slice_channel um, at most [dict get $target channel] um"
}

# UTILIZATION AT THE FLOORPLAN
if {$stage eq "floorplan"} {
  if {$level eq "slice"} {
    set area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] ne "CORE_WELLTAP"} {
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
      }
    }
    set utilization [expr {100.0 * $area / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
    verdict [expr {abs($utilization - [dict get $target utilization]) <= [dict get $target utilization_tolerance]}] \
      utilization [format "%.2f %% of the core with scan flops and macros, taps left out" $utilization]
  } else {
    puts "NOTE utilization               the top has no utilization target"
  }
}

# MACROS
foreach inst $macros {
  set halo [$inst getHalo]
  verdict [expr {$halo ne "NULL" && [$halo getDX] > 0 && [$halo getDY] > 0}] halo "[$inst getName]"
}
if {$level eq "slice"} {
  set centre [expr {($die_x0 + $die_x1) / 2.0}]
  set west 0
  set east 0
  foreach inst [macros_named fakeram7_64x256] {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set side [expr {($x0 + $x1) / 2.0 < $centre ? "west" : "east"}]
    set wanted [expr {$side eq "west" ? "MY" : "R0"}]
    incr $side
    verdict [expr {[$inst getOrient] eq $wanted}] orientation "[$inst getName] in the $side column is [$inst getOrient], wanted $wanted"
  }
  verdict [expr {$west == 2 && $east == 2}] merge_columns "$west merge-buffer macros west of the middle, $east east"
  foreach master {fakeregfile_128x64 fakeregfile_64x64} {
    foreach inst [macros_named $master] {
      lassign [box_um [$inst getBBox]] x0 y0 x1 y1
      set wanted [expr {($x0 + $x1) / 2.0 < $centre ? "MY" : "R0"}]
      if {$master eq "fakeregfile_64x64"} {
        set wanted [list MY R0]
      }
      verdict [expr {$core_y1 - $y1 < 1.0}] north_edge [format "%s top edge %.2f um below the core's" [$inst getName] [expr {$core_y1 - $y1}]]
      verdict [expr {[$inst getOrient] in $wanted}] orientation "[$inst getName] is [$inst getOrient], wanted [join $wanted { or }]"
    }
  }
} else {
  set slices [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [lmap inst $macros {expr {[[$inst getMaster] getName] eq "mattoon_slice" ? $inst : [continue]}}]]
  verdict [expr {[llength $slices] == [dict get $target slices]}] slices "[llength $slices] slices in the row"
  set names [lmap inst $slices {$inst getName}]
  verdict [expr {$names eq [lsort -dictionary $names]}] slice_order "west to east: $names"
  for {set i 1} {$i < [llength $slices]} {incr i} {
    set west_box [[lindex $slices [expr {$i - 1}]] getBBox]
    set gap [expr {[um [[[lindex $slices $i] getBBox] xMin]] - [um [$west_box xMax]]}]
    verdict [expr {$gap > 0 && $gap <= [dict get $target channel]}] channel [format "%.3f um west of %s" $gap [lindex $names $i]]
  }
  foreach inst [macros_named fakeram7_256x32] {
    verdict [expr {[[$inst getBBox] xMax] < [[[lindex $slices 0] getBBox] xMin]}] tracker_west "[$inst getName] west of the slices"
  }
}

# KEEP-OUTS
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
verdict [expr {$soft > 0}] channel_mouths "$soft soft blockages"
if {$level eq "slice"} {
  set fence ""
  foreach region [$block getRegions] {
    if {[$region getRegionType] eq "EXCLUSIVE"} {
      set fence $region
    }
  }
  set spare_flops 0
  set spare_gates 0
  set outside 0
  foreach inst [$block getInsts] {
    if {[string match SPARE_* [$inst getName]] && ![string match SPARE_TIE* [$inst getName]]} {
      if {[string match SDF* [[$inst getMaster] getName]]} {
        incr spare_flops
      } else {
        incr spare_gates
      }
      if {$fence eq "NULL" || $fence eq "" || [$inst getRegion] ne $fence} {
        incr outside
      }
    }
  }
  if {$stage eq "placed"} {
    verdict [expr {$fence ne ""}] spare_area [expr {$fence ne "" ? "fenced spare area" : "no fenced spare area"}]
    verdict [expr {$spare_flops >= $spare_flops_least && $spare_gates >= $spare_gates_least && $outside == 0}] spares \
      "$spare_flops spare flops and $spare_gates spare gates, $outside outside the spare area"
    if {$fence ne ""} {
      set box [lindex [$fence getBoundaries] 0]
      lassign [box_um $box] x0 y0 x1 y1
      set west_column 0
      set east_column $die_x1
      foreach inst [macros_named fakeram7_64x256] {
        lassign [box_um [$inst getBBox]] mx0 my0 mx1 my1
        if {$mx1 < ($die_x0 + $die_x1) / 2.0} {
          set west_column [expr {max($west_column, $mx1)}]
        } else {
          set east_column [expr {min($east_column, $mx0)}]
        }
      }
      verdict [expr {$x0 >= $west_column && $x1 <= $east_column && $y1 < $die_y0 + ($die_y1 - $die_y0) / 3.0}] \
        spare_place [format "spare area (%.1f %.1f) to (%.1f %.1f), between the merge columns in the south third" $x0 $y0 $x1 $y1]
    }
  } else {
    set reserved 0
    foreach blockage [$block getBlockages] {
      if {![$blockage isSoft]} {
        incr reserved
      }
    }
    verdict [expr {$reserved > 0}] spare_area "$reserved hard blockages keep the spare area free"
  }
}

# PINS
proc pin_side {bterm} {
  set box [$bterm getBBox]
  lassign [box_um $box] x0 y0 x1 y1
  global die_x0 die_y0 die_x1 die_y1
  if {abs($y1 - $die_y1) < 0.01} {return north}
  if {abs($y0 - $die_y0) < 0.01} {return south}
  if {abs($x0 - $die_x0) < 0.01} {return west}
  if {abs($x1 - $die_x1) < 0.01} {return east}
  return inside
}
proc pin_layer {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [[$box getTechLayer] getName]
    }
  }
  return none
}
if {$level eq "slice"} {
  set sides {
    {req_* cpl_*} south M5
    {fab_* clk_core} north M5
    {cfg_* tmo_* tag_* scan_* slice_id rst_core_n} west M4
  }
} else {
  set sides {
    {req?_* cpl?_*} south M5
    {fab_* clk_core} north M5
    {cfg_* clk_ref rst_* scan_*} west M4
  }
}
set wrong {}
set unlisted {}
set placed_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  regsub {\[\d+\]$} [$bterm getName] {} base
  set expected ""
  foreach {patterns side layer} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $base]} {
        set expected [list $side $layer]
        break
      }
    }
    if {$expected ne ""} {
      break
    }
  }
  if {$expected eq ""} {
    lappend unlisted [$bterm getName]
    continue
  }
  set actual [list [pin_side $bterm] [pin_layer $bterm]]
  if {$actual ne $expected} {
    lappend wrong "[$bterm getName] ($actual)"
  }
  if {$level eq "top" && [regexp {^(?:req|cpl|fab_req|fab_cpl|fab_link)(\d)_} $base -> port]} {
    set slice [$block findInst u_slice$port]
    lassign [box_um [$bterm getBBox]] x0 y0 x1 y1
    if {$slice eq "NULL" || $x0 < [um [[$slice getBBox] xMin]] || $x1 > [um [[$slice getBBox] xMax]]} {
      lappend wrong "[$bterm getName] (not over u_slice$port)"
    }
  }
  incr placed_pins
}
verdict [expr {[llength $wrong] == 0}] pin_sides "[llength $wrong] of $placed_pins pins off their edge or layer [lrange $wrong 0 4]"
verdict [expr {[llength $unlisted] == 0}] pin_names "ports without a side: [lrange $unlisted 0 4]"
set clock [$block findBTerm clk_core]
lassign [box_um [$clock getBBox]] x0 y0 x1 y1
set middle [expr {($die_x0 + $die_x1) / 2.0}]
verdict [expr {abs(($x0 + $x1) / 2.0 - $middle) < 2.0}] clock_pin [format "clk_core %.2f um from the middle of the north edge" [expr {($x0 + $x1) / 2.0 - $middle}]]

# SUPPLY LAYERS
# A layer counts as a grid layer where it holds a wire longer than a via pad.
set supply_layers [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && max([$box getDX], [$box getDY]) > [[ord::get_db_block] getDbUnitsPerMicron] * 5} {
        dict incr supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set layers [lsort -dictionary [dict keys $supply_layers]]
set wanted [dict get $target supply_layers]
if {[llength $wanted] == 0} {
  set signal_top [dict get $target signal_layer]
  set above [lmap layer $layers {expr {[lindex [lsort -dictionary [list $layer $signal_top]] 1] ne $signal_top ? $layer : [continue]}}]
  verdict [expr {[llength $above] == 0}] supply_layers "grid layers $layers, none above $signal_top"
} else {
  set missing [lmap layer $wanted {expr {[dict exists $supply_layers $layer] ? [continue] : $layer}}]
  verdict [expr {[llength $missing] == 0 && ![dict exists $supply_layers M6] && ![dict exists $supply_layers M7]}] supply_layers \
    "grid layers $layers: a mesh on $wanted, M6 and M7 in via stacks alone"
}

# SCAN CHAINS
if {$stage eq "placed"} {
  proc clock_of {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {return none}
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {return none}
      set cell [$driver getInst]
      set kind [family [[$cell getMaster] getName]]
      if {[string match ICG* $kind]} {
        set iterm [$cell findITerm CLK]
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $kind]} {
        set iterm [$cell findITerm A]
      } else {
        return [$cell getName]
      }
    }
    return deep
  }
  # Next scan flop after a net, searched through every buffer and inverter
  # of its fanout; a port ends the chain.
  proc next_stage {net} {
    set nets [list $net]
    set found {}
    for {set i 0} {$i < [llength $nets] && $i < 10000} {incr i} {
      set net [lindex $nets $i]
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          lappend found [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set kind [family [[$inst getMaster] getName]]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $kind]} {
          lappend found [list flop $inst]
        } elseif {[$iterm isInputSignal] && ([regexp {^(BUF|INV|HB)} $kind] ||
                  ([string match scan_out_gate_* [$inst getName]] && [$iterm getMTerm] eq [[$inst findITerm A] getMTerm]))} {
          set output [[$inst getFirstOutput] getNet]
          if {$output ne "NULL"} {
            lappend nets $output
          }
        }
      }
    }
    if {[llength $found] == 1} {
      return [lindex $found 0]
    }
    return [list end "[llength $found] scan loads"]
  }
  set in_chains [dict create]
  set chains_found 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
      continue
    }
    set net [$bterm getNet]
    set length 0
    set clocks {}
    set bad_members {}
    set last ""
    while {1} {
      lassign [next_stage $net] kind what
      if {$kind ne "flop"} {
        break
      }
      if {[dict exists $in_chains [$what getName]]} {
        set kind loop
        break
      }
      dict set in_chains [$what getName] $index
      incr length
      set last $what
      lappend clocks [clock_of $what]
      set net [[$what findITerm QN] getNet]
      if {$net eq "NULL"} {
        set kind end
        break
      }
    }
    if {$length == 0} {
      continue
    }
    incr chains_found
    set clocks [lsort -unique $clocks]
    verdict [expr {$kind eq "port" && $what eq "scan_out\[$index\]"}] chain_ends "chain $index from scan_in\[$index\] ends at $kind $what"
    verdict [expr {$length <= $chain_limit}] chain_length "chain $index holds $length flops"
    verdict [expr {[llength $clocks] == 1}] chain_clock "chain $index on $clocks"
    set first_stage 0
    set data [[$last findITerm D] getNet]
    if {$data ne "NULL" && [$data getFirstOutput] ne "NULL"} {
      set source [[$data getFirstOutput] getInst]
      if {[regexp {^(DFF|SDF)} [family [[$source getMaster] getName]]] && [clock_of $source] ne [lindex $clocks 0]} {
        set first_stage 1
      }
    }
    verdict [expr {!$first_stage}] chain_tail "chain $index ends on [$last getName]"
  }
  verdict [expr {$chains_found == [dict get $target chains]}] chains "$chains_found chains stitched, target [dict get $target chains]"
  set loose {}
  set async_in 0
  foreach inst [$block getInsts] {
    set kind [family [[$inst getMaster] getName]]
    if {[string match SDF* $kind] && ![dict exists $in_chains [$inst getName]]} {
      lappend loose [$inst getName]
    }
    if {[string match DFFASR* $kind] && [$inst findITerm SI] ne "NULL"} {
      incr async_in
    }
  }
  verdict [expr {[llength $loose] == 0}] chain_cover "[llength $loose] scan flops in no chain [lrange $loose 0 2]"

  # scan_en drives a tree of buffers, no net of it beyond the fanout limit
  set worst 0
  set nets [list [[$block findBTerm scan_en] getNet]]
  set seen 0
  while {[llength $nets] > 0 && $seen < 100000} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    incr seen
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [family [[$inst getMaster] getName]]]} {
          lappend nets [[$inst getFirstOutput] getNet]
        }
      }
    }
    set worst [expr {max($worst, $loads)}]
  }
  verdict [expr {$worst <= $scan_enable_fanout_limit}] scan_enable_tree "largest fanout in the scan_en tree $worst, limit $scan_enable_fanout_limit"
}

if {$failures > 0} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
