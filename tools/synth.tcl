set usage "gatesyn tools/synth.tcl -top MODULE -sdc FILE -out FOLDER \[-reset PORT\]... \[-blackbox MODULE\]... \[-threads N\] FILE..."
set threads 4
set blackboxes {}
set resets {}
while {[string match -* [lindex $argv 0]]} {
  set argv [lassign $argv option value]
  switch -- $option {
    -top { set top $value }
    -sdc { set sdc $value }
    -out { set out $value }
    -blackbox { lappend blackboxes $value }
    -reset { lappend resets $value }
    -threads { set threads $value }
    default { error "unknown option $option; usage: $usage" }
  }
}
if {![info exists top] || ![info exists sdc] || ![info exists out] || ![llength $argv]} {
  error "usage: $usage"
}
set sources $argv
file mkdir $out
set_thread_count $threads

# LIBRARIES
source [file join [file dirname [info script]] libraries.tcl]
foreach library [concat $cell_libraries $macro_libraries] {
  read_liberty $library
}

# CELLS
# DFFHQx4 has no scan twin, so flops map to DFFHQN and are swapped to SDFH in the layout flow.
# Scan flops and clock gates come only from the RTL and the scan step, and no latch is built. Fractional drive
# strengths stay out to ease congestion, as in the platform's own settings.
set_dont_use {*_ASAP7_75t_R DFFHQx4_* DFFLQx4_* SDF* ICG* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}

# RTL
set box_options {}
foreach module $blackboxes {
  lappend box_options -blackbox $module
}
read_rtl -top $top -ignore_assertions {*}$box_options {*}$sources
if {[llength $resets]} {
  set_reset_inputs $resets
}

# REGISTERS
# Every register of the RTL keeps its name and polarity, so that equivalence and the sign-off
# check against the RTL pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

# A further 5% late derate leaves room for what placement and the clock tree lose.
set_layout_estimate -figures {derate 0.05}

# Clock gates stay, also where their enable is constant.
set gates [get_cells -hierarchical -quiet *u_icg]
puts "synth.tcl: [llength $gates] clock gates kept"
if {[llength $gates]} {
  set_dont_touch $gates
}

# SYNTHESIS
file delete -force $out/stages
synthesize -stages $out/stages

# RESULTS
write_netlist $out/$top.v
file copy -force $sdc $out/$top.sdc
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate > $out/estimate.txt
report_check_types > $out/electrical.txt
report_self_check > $out/self_check.txt

# THRESHOLD MIX
set total 0
foreach cell [get_cells *] {
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [get_property $cell ref_name] -> vt]} {
    incr count($vt)
    incr total
  }
}
set mix [open $out/vt.txt w]
foreach vt [lsort [array names count]] {
  puts $mix [format "%-4s %7d %5.1f%%" $vt $count($vt) [expr {100.0 * $count($vt) / $total}]]
}
puts $mix [format "%-4s %7d" all $total]
close $mix
