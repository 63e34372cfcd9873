# Run in tclsh from the project's root. The simulator command comes from the
# make include, and the script adds the source files to it.

source [file join [file dirname [info script]] check_common.tcl]
set stop_summary "XCHECK FAIL: the run stopped, no output was judged"

# OPTIONS
set options [read_options $argv [dict create -limit_s 900 -case "" -netlists ""] \
  {-limit_s -top_rtl -sources -netlists -bench -work -simulator -case} {-top_rtl -sources -bench -work -simulator}]

# INPUT FILES
# The design is its RTL, or its placed netlists beside the cell models.
set sources [concat [dict get $options -sources] [dict get $options -netlists] [list [dict get $options -bench]]]
if {[dict get $options -case] ne ""} {
  lappend sources [dict get $options -case]
}
foreach file [concat [list [dict get $options -top_rtl]] $sources] {
  if {![file isfile $file]} {
    stop "input file '$file' is missing"
  }
}
set work [dict get $options -work]
file mkdir $work

# The cell models leave out tap, fill and decap cells. These have no pins, so
# empty modules stand in for them.
set physical {}
foreach netlist [dict get $options -netlists] {
  set handle [open $netlist]
  set text [read $handle]
  close $handle
  foreach master [regexp -all -line -inline {^\s*(?:TAPCELL|FILLER|DECAP)\w*} $text] {
    lappend physical [string trim $master]
  }
}
if {[llength $physical] > 0} {
  set stub_file [file join $work physical_cells.sv]
  set handle [open $stub_file w]
  foreach master [lsort -unique $physical] {
    puts $handle "module $master;"
    puts $handle "endmodule"
  }
  close $handle
  lappend sources $stub_file
}

# CONTROL OUTPUTS
# Every output of the top whose name marks a handshake, a credit or a packet
# boundary must be judged by the bench.
set handle [open [dict get $options -top_rtl]]
set text [read $handle]
close $handle
set controls {}
foreach {line name} [regexp -all -line -inline {^\s*output\s+logic\s+(?:\[[^\]]*\]\s*)?(\w+)\s*,?\s*(?://.*)?$} $text] {
  foreach pattern {*_valid *_ready *_np_ready *_credit cpl*_sop cpl*_eop} {
    if {[string match $pattern $name]} {
      lappend controls $name
      break
    }
  }
}
if {[llength $controls] == 0} {
  stop "no control output found in [dict get $options -top_rtl]"
}

# SIMULATION
set log_file [file join $work xcheck.log]
lassign [simulate [dict get $options -simulator] $sources $log_file [dict get $options -limit_s]] log seconds
if {![regexp -line {^XCHECK DONE cycles (\d+) judged_from (\d+)$} $log -> cycles judged_from]} {
  stop "the simulation log $log_file has no end line"
}

# VERDICTS
foreach name $controls {
  if {![regexp -line "^OUTPUT $name UNKNOWN_CYCLES (\\d+) FIRST (-?\\d+) PHASE (\\w+) KNOWN_FROM (-?\\d+)\$" $log -> unknown first phase known]} {
    verdict 0 $name "the bench did not judge it"
    continue
  }
  if {$unknown > 0} {
    verdict 0 $name "unknown in $unknown cycles, first in cycle $first ($phase)"
  } else {
    verdict 1 $name "known in every judged cycle, and since cycle $known"
  }
}
foreach answer {register_write window_write} {
  if {![regexp -line "^CONFIG $answer (\\w+) (.*)\$" $log -> outcome detail]} {
    verdict 0 $answer "the bench did not report the answer"
  } else {
    verdict [expr {$outcome eq "ANSWERED"}] $answer "[string tolower [string map {_ " "} $outcome]] $detail"
  }
}

set items [expr {[llength $controls] + 2}]
set summary "$items items, [expr {$items - $failures}] passed, $failures failed, cycles $judged_from to $cycles judged, simulated in $seconds s"
if {$failures > 0} {
  puts "XCHECK FAIL: $summary"
  exit 1
}
puts "XCHECK PASS: $summary"
