# Run in tclsh from the project's root, before a level's hand-off views are
# built. Every input must be there and not empty, and the sign-off run whose
# parasitics are handed off must have read the very DEF that is handed off,
# or its extraction belongs to another layout.
package require json
source [file join [file dirname [info script]] check_common.tcl]

set options [dict create -case ""]
set files {}
for {set index 0} {$index < [llength $argv]} {incr index} {
  set word [lindex $argv $index]
  if {$word in {-level -def -report -case}} {
    dict set options $word [lindex $argv [incr index]]
  } elseif {[string match -* $word]} {
    refuse "unknown option $word"
  } else {
    lappend files $word
  }
}
foreach name {-level -def -report} {
  if {![dict exists $options $name]} {
    refuse "option $name is missing"
  }
}
set level [dict get $options -level]
set def [dict get $options -def]
set report [dict get $options -report]

# DEF AS SIGN-OFF READ IT
set listed ""
if {[file readable $report]} {
  set handle [open $report r]
  set run [::json::json2dict [read $handle]]
  close $handle
  if {[dict exists $run inputs $def]} {
    set listed [dict get $run inputs $def]
  }
}
set actual ""
if {[file readable $def]} {
  set actual [lindex [exec sha256sum $def] 0]
}

if {[dict get $options -case] ne ""} {
  source [dict get $options -case]
}

# FILES
set present 0
set all [lsort -unique [concat $files [list $def $report]]]
foreach file $all {
  if {![file exists $file]} {
    verdict 0 file "$level: $file is missing"
  } elseif {[file size $file] == 0} {
    verdict 0 file "$level: $file is empty"
  } else {
    incr present
  }
}
if {$present == [llength $all]} {
  verdict 1 file "$level: all $present inputs are there"
}

# LAYOUT
if {$listed eq ""} {
  verdict 0 layout "$level: [file tail [file dirname $report]] run lists no input $def"
} elseif {$listed ne $actual} {
  verdict 0 layout "$level: [file tail [file dirname $report]] run read another $def (sha256 $listed, now $actual)"
} else {
  verdict 1 layout "$level: [file tail [file dirname $report]] run read this $def"
}

if {$failures == 0} {
  puts "handoff_inputs: $level: all passed"
  exit 0
}
puts "handoff_inputs: $level: $failures failed"
exit 1
