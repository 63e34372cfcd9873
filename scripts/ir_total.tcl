# Run in tclsh from the project's root with the sign-off reports of the slice
# and the top. The static drops of the two levels add, since the slice's
# supply pins sit on the top's grid, so each rail's two drops are summed and
# held to the specification's 3%.
package require json

source [file join [file dirname [info script]] check_common.tcl]
set options [read_options $argv [dict create -limit_pct 3.0 -case ""] {-slice -top -limit_pct -case} {-slice -top}]

# Each rail's drop in percent from one report's ir check. A report without the
# check, or a rail line that does not parse, fails.
proc level_drops {level path} {
  if {![file readable $path]} {
    verdict 0 report "$level: $path is missing"
    return {}
  }
  set handle [open $path r]
  set report [::json::json2dict [read $handle]]
  close $handle
  if {![dict exists $report checks ir items]} {
    verdict 0 report "$level: $path has no ir check"
    return {}
  }
  set drops {}
  foreach item [dict get $report checks ir items] {
    if {![regexp {^drop/(.+)$} [dict get $item name] -> name]} {
      continue
    }
    set text [dict get $item text]
    if {![regexp {(-?[0-9.]+) ?%} $text -> percent]} {
      verdict 0 report "$level: ir item $name does not give a drop in percent: $text"
      continue
    }
    dict set drops $name $percent
  }
  if {[dict size $drops] == 0} {
    verdict 0 report "$level: the ir check of $path lists no rail"
  }
  return $drops
}

set slice [level_drops slice [dict get $options -slice]]
set top [level_drops top [dict get $options -top]]
if {[dict get $options -case] ne ""} {
  source [dict get $options -case]
}

# SUM PER RAIL
set limit [dict get $options -limit_pct]
foreach rail [lsort -unique [concat [dict keys $slice] [dict keys $top]]] {
  if {![dict exists $slice $rail] || ![dict exists $top $rail]} {
    verdict 0 $rail "drop given at one level only"
    continue
  }
  set total [expr {[dict get $slice $rail] + [dict get $top $rail]}]
  verdict [expr {$total <= $limit}] $rail \
    [format "%.3f%% = slice %.3f%% + top %.3f%%, at most %.1f%%" $total [dict get $slice $rail] [dict get $top $rail] $limit]
}

if {$failures == 0} {
  puts "ir_total: all passed"
  exit 0
}
puts "ir_total: $failures failed"
exit 1
