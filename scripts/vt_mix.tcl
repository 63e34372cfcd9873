# Run in tclsh from the project's root with one placed or routed DEF a level.
# A hardened block placed in a DEF is counted from its own DEF when that is
# given too, which gives the figure of the whole block.

source [file join [file dirname [info script]] check_common.tcl]
set stop_summary "VT MIX FAIL: the run stopped"

# OPTIONS
set options [read_options $argv [dict create -case ""] {-defs -descriptions -case}]
foreach name {-defs -descriptions} {
  if {![dict exists $options $name] || [llength [dict get $options $name]] == 0} {
    refuse "option $name is missing"
  }
}

set slvt_limit 32.0   ;# percent of cells, the specification's leakage budget

# MACROS
# The design descriptions name the macros and hardened blocks of each level.
package require json
set macros [dict create]
foreach path [dict get $options -descriptions] {
  if {![file isfile $path]} {
    stop "design description '$path' is missing"
  }
  set handle [open $path]
  set description [json::json2dict [read $handle]]
  close $handle
  if {![dict exists $description top] || ![dict exists $description macros]} {
    stop "$path gives no top or no macros"
  }
  dict set macros [dict get $description top] [dict get $description macros]
}

# DEF TEXT
set texts [dict create]
foreach path [dict get $options -defs] {
  if {![file isfile $path]} {
    stop "DEF '$path' is missing"
  }
  set handle [open $path]
  dict set texts $path [read $handle]
  close $handle
}

# A failing case edits the DEF text here.
if {[dict get $options -case] ne ""} {
  if {![file isfile [dict get $options -case]]} {
    stop "case [dict get $options -case] is missing"
  }
  if {[catch {source [dict get $options -case]} message]} {
    stop "case [dict get $options -case]: $message"
  }
}

# COMPONENTS
# Standard cells carry their threshold flavour at the end of the master's name.
# Tap, fill and decap cells hold no logic and leak little, so they are left out
# of the count; the figures with them are printed beside it. Any other master
# must be a macro or a hardened block of the level's description.
set flavours {R RVT L LVT SL SLVT SRAM SRAM}
set designs [dict create]
foreach path [dict get $options -defs] {
  set text [dict get $texts $path]
  if {![regexp -line {^DESIGN\s+(\S+)\s*;} $text -> design]} {
    stop "$path names no design"
  }
  if {![dict exists $macros $design]} {
    verdict 0 "components $design" "no design description names $design"
    continue
  }
  set counts [dict create logic 0 physical 0 unplaced 0]
  foreach flavour [dict values $flavours] {
    dict set counts $flavour 0
    dict set counts physical_$flavour 0
  }
  set blocks [dict create]
  set start [string first "\nCOMPONENTS " $text]
  set end [string first "\nEND COMPONENTS" $text $start]
  if {$start < 0 || $end < 0 || ![regexp {^\nCOMPONENTS\s+(\d+)\s*;} [string range $text $start $end] header declared]} {
    verdict 0 "components $design" "$path has no COMPONENTS section"
    continue
  }
  set body [string range $text [expr {$start + [string length $header]}] $end]
  set read 0
  set unread {}
  set statements [split $body ";"]
  if {[string trim [lindex $statements end]] ne ""} {
    lappend unread [string trim [lindex $statements end]]
  }
  foreach statement [lrange $statements 0 end-1] {
    set statement [string trim $statement]
    if {![regexp {^-\s+\S+\s+(\S+)(.*)$} $statement -> master rest]} {
      lappend unread $statement
      continue
    }
    incr read
    if {![regexp {\+\s+(PLACED|FIXED|COVER)\s} $rest]} {
      dict incr counts unplaced
    }
    if {[regexp {_ASAP7_75t_([A-Z]+)$} $master -> suffix]} {
      if {![dict exists $flavours $suffix]} {
        lappend unread $statement
        continue
      }
      set flavour [dict get $flavours $suffix]
      if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        dict incr counts physical
        dict incr counts physical_$flavour
      } else {
        dict incr counts logic
        dict incr counts $flavour
      }
    } elseif {$master in [dict get $macros $design]} {
      dict incr blocks $master
    } else {
      lappend unread $statement
    }
  }
  if {[llength $unread] > 0 || $read != $declared} {
    set detail "$declared declared, $read read"
    if {[llength $unread] > 0} {
      append detail ", [llength $unread] not understood, first: [string range [lindex $unread 0] 0 80]"
    }
    verdict 0 "components $design" $detail
    continue
  }
  if {[dict get $counts unplaced] > 0} {
    verdict 0 "components $design" "[dict get $counts unplaced] of $read components are not placed"
    continue
  }
  verdict 1 "components $design" "$read placed, [dict get $counts logic] standard cells, [dict get $counts physical] tap, fill and decap cells, [join [lmap {master count} $blocks {format "%d %s" $count $master}] {, }]"
  dict set designs $design [dict create counts $counts blocks $blocks path $path]
}

# SHARES
proc share {part whole} {
  return [expr {$whole == 0 ? 0.0 : 100.0 * $part / $whole}]
}

proc judge {name counts detail} {
  set logic [dict get $counts logic]
  set slvt [dict get $counts SLVT]
  set mix [join [lmap flavour {LVT RVT SLVT SRAM} {
    expr {[dict get $counts $flavour] > 0 ? [format "%s %.1f %%" $flavour [share [dict get $counts $flavour] $logic]] : [continue]}
  }] {, }]
  set physical_slvt [dict get $counts physical_SLVT]
  set with_physical [share [expr {$slvt + $physical_slvt}] [expr {$logic + [dict get $counts physical]}]]
  verdict [expr {$logic > 0 && [share $slvt $logic] <= $::slvt_limit}] $name [format \
    "SLVT %.2f %% (%d of %d standard cells, at most %.0f %%), %s; %.2f %% with tap, fill and decap cells%s" \
    [share $slvt $logic] $slvt $logic $::slvt_limit $mix $with_physical $detail]
}

dict for {design entry} $designs {
  judge "slvt $design" [dict get $entry counts] ""
}

# A level that places hardened blocks given here is counted again with each
# block's cells.
dict for {design entry} $designs {
  set total [dict get $entry counts]
  set included {}
  dict for {master count} [dict get $entry blocks] {
    if {![dict exists $designs $master]} {
      continue
    }
    dict for {key value} [dict get $designs $master counts] {
      dict incr total $key [expr {$count * $value}]
    }
    lappend included "$count $master"
  }
  if {[llength $included] > 0} {
    judge "slvt $design whole" $total ", with [join $included {, }]"
  }
}

set summary "$items items, [expr {$items - $failures}] passed, $failures failed, SLVT limit $slvt_limit % of standard cells"
if {$failures > 0} {
  puts "VT MIX FAIL: $summary"
  exit 1
}
puts "VT MIX PASS: $summary"
