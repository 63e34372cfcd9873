set usage "tclsh tools/eqcheck.tcl -top MODULE -netlist FILE -stages FOLDER -work FOLDER \[-clock PORT\]... \[-blackbox MODULE\]... \[-scan_out PORT\] \[-reset PORT=LEVEL\] \[-reset_cycles N\] \[-hold PORT=VALUE\]... \[-threads N\] \[-wall SECONDS\] FILE..."
set clocks {}
set blackboxes {}
set scan_outputs {}
set resets {}
set reset_cycles 2
set held {scan_en 0}
set threads 4
set wall 3600
while {[string match -* [lindex $argv 0]]} {
  set argv [lassign $argv option value]
  switch -- $option {
    -top { set top $value }
    -netlist { set netlist [file normalize $value] }
    -stages { set stages [file normalize $value] }
    -work { set work $value }
    -clock { lappend clocks $value }
    -blackbox { lappend blackboxes $value }
    -scan_out { lappend scan_outputs $value }
    -reset { lappend resets {*}[split $value =] }
    -reset_cycles { set reset_cycles $value }
    -hold { lappend held {*}[split $value =] }
    -threads { set threads $value }
    -wall { set wall $value }
    default { error "unknown option $option; usage: $usage" }
  }
}
if {![info exists top] || ![info exists netlist] || ![info exists stages] || ![info exists work] || ![llength $argv] || ![llength $clocks]} {
  error "usage: $usage"
}
set sources $argv
source [file join [file dirname [info script]] libraries.tcl]
set gatesyn [expr {[info exists ::env(GATESYN)] ? $::env(GATESYN) : "gatesyn"}]
set eqcheck [expr {[info exists ::env(EQCHECK)] ? $::env(EQCHECK) : "eqcheck"}]

# WORK FOLDER
# The checker refuses paths through a symbolic link and inputs in its own folder, so it runs in
# the real folder with every input one level below.
file delete -force $work
file mkdir $work/in
set work [exec realpath $work]

# REFERENCE
set reference [list $gatesyn ref --top $top --ignore-assertions -o $work/in/reference.v --findings $work/in/reference.found]
foreach library [concat $layout_libraries $macro_libraries] {
  lappend reference --lib $library
}
foreach module $blackboxes {
  lappend reference --blackbox $module
}
foreach port $scan_outputs {
  lappend reference --remove-port $port
}
exec {*}$reference {*}$sources >@ stdout 2>@ stderr

# Findings of unknown values mean that an x of the RTL may take any value in the netlist.
set golden_x free
set in [open $work/in/reference.found]
foreach line [split [read $in] \n] {
  if {[regexp {^(x|z|undriven|full_case|parallel_case)\M} $line]} {
    puts "eqcheck.tcl: finding $line"
    set golden_x dont_care
  }
}
close $in

# NETLIST
# Scan outputs that the stitched netlist drives and the RTL ties low are taken off its copy.
set in [open $netlist]
set text [read $in]
close $in
foreach port $scan_outputs {
  set start [string first "module $top" $text]
  set end [string first ";" $text $start]
  set header [string range $text $start $end]
  if {![regsub -- "\\m$port\\M\\s*,\\s*" $header {} header] && ![regsub -- ",\\s*\\m$port\\M" $header {} header]} {
    error "eqcheck.tcl: no port $port in the header of $top"
  }
  set text [string replace $text $start $end $header]
  if {![regsub -- "output(\\s+\\\[\[^\]\]*\\\])?\\s+$port\\s*;" $text "wire\\1 $port;" text]} {
    error "eqcheck.tcl: no output $port in $netlist"
  }
}
set out [open $work/in/netlist.v w]
puts -nonewline $out $text
close $out
file copy $stages $work/in/stages

# JOB
proc quoted {items} {
  return "\[[join [lmap item $items { string cat ' $item ' }] {, }]\]"
}
set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/reference.v', 'in/reference.v.boxes'\]"
puts $job "  - \['in/netlist.v', 'in/reference.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: [quoted [concat $layout_libraries $macro_libraries]]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: [quoted $clocks]"
puts $job "constants: {[join [lmap {port value} $held { string cat "$port: $value" }] {, }]}"
if {[llength $resets]} {
  puts $job "reset: {[join [lmap {port value} $resets { string cat "$port: $value" }] {, }]}"
  puts $job "reset_cycles: $reset_cycles"
}
puts $job "hints: \['in/stages'\]"
# With more than one clock the pulse rule is left off, so crossings and glitches go unchecked here.
if {[llength $clocks] > 1} {
  puts $job "control_rule: off"
}
puts $job "budget_wall_s: $wall"
puts $job "threads: $threads"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job

# CHECK
# Only exit 0 is a proof. 1 is a difference, 2 no answer, and 3 to 5 a job that could not run.
cd $work
set status [catch {exec $eqcheck --config job.yaml >@ stdout 2>@ stderr} result options]
if {$status == 0} {
  puts "eqcheck.tcl: $top netlist equals the RTL"
  exit 0
}
set code 5
if {[lindex [dict get $options -errorcode] 0] eq "CHILDSTATUS"} {
  set code [lindex [dict get $options -errorcode] 2]
}
puts "eqcheck.tcl: $top not proved, eqcheck exit $code; see $work/eqcheck.log"
exit $code
