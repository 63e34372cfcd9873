source [file join [file dirname [info script]] .. common platform.tcl]
source [file join $flow_dir common util.tcl]

# ROUTED DATABASE
# One corner a session: platform.tcl has read the Liberty of CORNER, and the
# parasitics are sign-off's extraction for that corner. They are read ahead
# of the constraints, because the port budgets count from the mean clock
# arrival that the constraints look up as they are read.
set mode $::env(SIGNOFF_MODE)
set clock_tree_built 1
read_db $::env(TIMING_DB)
source $rc_script
read_spef $::env(TIMING_SPEF)
read_constraints $::env(SDC_FILE)

# Every net with a load must have its parasitics, or the timing is not that
# of the extraction. Drivers of nets with no load (unread inputs, spare
# cells, unused macro outputs) have none, and are left out.
proc loaded_unannotated {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $text -> whole] || ![regexp {Found (\d+) partially} $text -> partial]} {
    error "report_parasitic_annotation printed no counts:\n$text"
  }
  set names [lmap line [split $text "\n"] {expr {[string match " *" $line] ? [string trim $line] : [continue]}}]
  if {[llength $names] != $whole + $partial} {
    error "report_parasitic_annotation counted [expr {$whole + $partial}] drivers and listed [llength $names]"
  }
  set loaded {}
  foreach name $names {
    set object [get_ports -quiet $name]
    if {$object eq ""} {
      set object [get_pins -quiet $name]
    }
    if {$object eq ""} {
      error "the unannotated driver $name is neither a port nor a pin"
    }
    set net [get_nets -quiet -of_objects $object]
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
    if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend loaded $name
    }
  }
  return $loaded
}

set unannotated [loaded_unannotated]
if {[llength $unannotated] > 0} {
  error "[llength $unannotated] loaded nets have no parasitics in [file tail $::env(TIMING_SPEF)], first: [lindex $unannotated 0]"
}

# CONSTRAINTS OF THE MODE
if {[info exists ::env(TIMING_SDC)]} {
  write_sdc -digits 6 $::env(TIMING_SDC)
}

if {![info exists ::env(TIMING_STEM)]} {
  exit
}

# PATHS
set stem $::env(TIMING_STEM)
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} \
  -digits 3 > ${stem}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} \
  -digits 3 > ${stem}_hold.rpt

# SUMMARY
proc picoseconds {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

set lines [list \
  "design $::env(DESIGN_NAME)" \
  "mode $mode" \
  "corner $corner" \
  "database [file tail $::env(TIMING_DB)]" \
  "parasitics [file tail $::env(TIMING_SPEF)]" \
  "setup_wns_ps [picoseconds [sta::worst_slack_cmd max]]" \
  "setup_tns_ps [picoseconds [sta::total_negative_slack_cmd max]]" \
  "setup_failing_endpoints [sta::endpoint_violation_count max]" \
  "hold_wns_ps [picoseconds [sta::worst_slack_cmd min]]" \
  "hold_tns_ps [picoseconds [sta::total_negative_slack_cmd min]]" \
  "hold_failing_endpoints [sta::endpoint_violation_count min]" \
  "max_slew_violations [sta::max_slew_violation_count]" \
  "max_capacitance_violations [sta::max_capacitance_violation_count]" \
  "max_fanout_violations [sta::max_fanout_violation_count]" \
]
set report [open ${stem}_summary.rpt w]
puts $report [join $lines "\n"]
close $report
puts "SUMMARY\n  [join $lines "\n  "]"
report_clock_min_period >> ${stem}_summary.rpt
report_clock_latency >> ${stem}_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> ${stem}_summary.rpt
