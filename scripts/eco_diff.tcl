# Run in tclsh from the project's root, on the base and the ECO revision's
# routed DEFs.

source [file join [file dirname [info script]] check_common.tcl]
set stop_summary "ECO DIFF FAIL: the run stopped, nothing was judged"

# OPTIONS
set options [read_options $argv [dict create -limit 250 -case ""] {-base -eco -limit -case}]

foreach name {-base -eco} {
  if {![dict exists $options $name] || ![file isfile [dict get $options $name]]} {
    stop "DEF file for $name is missing"
  }
}

# DEF
# Components as master, status, x, y and orientation; for each net its
# connections and the text of its wiring; the instances that drive a clock
# net. Fillers are left out, since fill is laid again round any new cell.
proc read_def {path} {
  set components [dict create]
  set connections [dict create]
  set wiring [dict create]
  set clock_drivers [dict create]
  set clock_nets [dict create]
  set handle [open $path r]
  set section ""
  set net ""
  set text ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^(COMPONENTS|NETS) \d+ ;} $line -> section]} {
      continue
    }
    if {[regexp {^END (COMPONENTS|NETS)} $line]} {
      set section ""
      continue
    }
    if {$section eq "COMPONENTS"} {
      if {[regexp {^\s+- (\S+) (\S+)} $line -> name master]} {
        set current $name
        if {[string match FILLER* $master]} {
          set current ""
          continue
        }
        dict set components $name [list $master "" "" "" ""]
      }
      if {$current ne "" && [regexp {\+ (PLACED|FIXED|LOCKED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $line -> status x y orient]} {
        dict set components $current [list [lindex [dict get $components $current] 0] $status $x $y $orient]
      }
    } elseif {$section eq "NETS"} {
      if {$net eq "" && [regexp {^\s+- (\S+)(.*)$} $line -> net rest]} {
        set text $rest
      } elseif {$net ne ""} {
        append text " " [string trim $line]
      }
      if {$net ne "" && [string match {*;} [string trimright $line]]} {
        set split [string first "+ ROUTED" $text]
        set pins [expr {$split < 0 ? $text : [string range $text 0 [expr {$split - 1}]]}]
        set pairs [regexp -all -inline {\( (\S+) (\S+) \)} $pins]
        dict set connections $net [lsort [lmap {match inst pin} $pairs {string cat $inst " " $pin}]]
        dict set wiring $net [expr {$split < 0 ? "" : [string range $text $split end]}]
        if {[string match {*+ USE CLOCK*} $pins]} {
          dict set clock_nets $net 1
          foreach {match inst pin} $pairs {
            if {$pin in {Y GCLK}} {
              dict set clock_drivers $inst $net
            }
          }
        }
        set net ""
      }
    }
  }
  close $handle
  if {[dict size $components] == 0 || [dict size $connections] == 0} {
    stop "[file tail $path] has no components or no nets"
  }
  return [list $components $connections $wiring $clock_drivers $clock_nets]
}

lassign [read_def [dict get $options -base]] base_components base_connections base_wiring base_clock base_clock_nets
lassign [read_def [dict get $options -eco]] eco_components eco_connections eco_wiring eco_clock eco_clock_nets

# A bad input for the check's own test changes what was read of the ECO DEF.
if {[dict get $options -case] ne ""} {
  if {[catch {source [dict get $options -case]} message]} {
    stop "case [dict get $options -case] failed: $message"
  }
}

# CELLS
set added {}
set removed {}
set moved {}
set resized {}
dict for {name entry} $eco_components {
  if {![dict exists $base_components $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $base_components $name] master status x y orient
  lassign $entry eco_master eco_status eco_x eco_y eco_orient
  if {$x ne $eco_x || $y ne $eco_y || $orient ne $eco_orient} {
    lappend moved $name
  }
  if {$master ne $eco_master} {
    lappend resized $name
  }
}
dict for {name entry} $base_components {
  if {![dict exists $eco_components $name]} {
    lappend removed $name
  }
}

# A cell that only took a new name (a spare flop that became a register) has
# the master, place and orientation of a removed one.
set renamed {}
set places [dict create]
foreach name $removed {
  dict lappend places [dict get $base_components $name] $name
}
foreach name $added {
  set entry [dict get $eco_components $name]
  if {[dict exists $places $entry] && [llength [dict get $places $entry]] > 0} {
    set old [lindex [dict get $places $entry] 0]
    dict set places $entry [lrange [dict get $places $entry] 1 end]
    lappend renamed "$old=$name"
  }
}
foreach pair $renamed {
  lassign [split $pair =] old new
  set added [lsearch -all -inline -not -exact $added $new]
  set removed [lsearch -all -inline -not -exact $removed $old]
}

# Cells whose pins moved to other nets: by instance, the nets on each pin.
proc pin_nets {connections} {
  set pins [dict create]
  dict for {net pairs} $connections {
    foreach pair $pairs {
      dict lappend pins [lindex $pair 0] "[lindex $pair 1]=$net"
    }
  }
  return $pins
}
set base_pins [pin_nets $base_connections]
set eco_pins [pin_nets $eco_connections]
set reconnected 0
dict for {inst pins} $eco_pins {
  if {[dict exists $base_pins $inst] && [lsort [dict get $base_pins $inst]] ne [lsort $pins]} {
    incr reconnected
  }
}

# NETS
set rerouted 0
set clock_rerouted {}
dict for {net text} $eco_wiring {
  if {![dict exists $base_wiring $net] || [dict get $base_wiring $net] ne $text} {
    incr rerouted
    if {[dict exists $eco_clock_nets $net]} {
      lappend clock_rerouted $net
    }
  }
}

# CLOCK CELLS
# Every cell that drives a clock net in either revision keeps its master and
# its place, and none is added or removed.
set clock_changes {}
foreach inst [lsort -unique [concat [dict keys $base_clock] [dict keys $eco_clock]]] {
  if {$inst in $added || $inst in $removed || $inst in $moved || $inst in $resized} {
    lappend clock_changes $inst
  }
}

# VERDICTS
set limit [dict get $options -limit]
set count [expr {[llength $added] + [llength $moved]}]
puts [format "NOTE %-24s %d" cells_added [llength $added]]
puts [format "NOTE %-24s %d" cells_removed [llength $removed]]
puts [format "NOTE %-24s %d" cells_renamed [llength $renamed]]
puts [format "NOTE %-24s %d" cells_moved [llength $moved]]
puts [format "NOTE %-24s %d %s" cells_resized [llength $resized] [lrange $resized 0 9]]
puts [format "NOTE %-24s %d" cells_reconnected $reconnected]
puts [format "NOTE %-24s %d" nets_rerouted $rerouted]
puts [format "NOTE %-24s %d %s" clock_nets_rerouted [llength $clock_rerouted] [lrange $clock_rerouted 0 9]]
verdict [expr {$count <= $limit}] cells_added_moved "$count added or moved, at most $limit"
verdict [expr {[llength $clock_changes] == 0}] clock_cells \
  "[dict size $eco_clock] clock cells, [llength $clock_changes] added, removed, moved or resized [lrange $clock_changes 0 9]"
if {$failures == 0} {
  puts "ECO DIFF PASS: $count cells added or moved, no clock cell changed"
} else {
  puts "ECO DIFF FAIL: $failures items failed"
}
exit [expr {$failures > 0}]
