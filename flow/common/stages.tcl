# TOOL OPTIONS
# Options beyond OpenROAD's come from the make include, by stage, in the
# environment variable that is named.
proc stage_options {name} {
  if {![info exists ::env($name)]} {
    return {}
  }
  return $::env($name)
}

# STAGE FIGURES
# Written as name and value, a line each, to reports/STAGE.rpt and to the log.
# Cells leave out macros, taps and fillers; slacks are in ps, per corner.
proc write_figures {stage {extra {}}} {
  set block [ord::get_db_block]
  set cells 0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set lines [list [format "placed_cells %d" $cells] [format "cell_area_um2 %.1f" $cell_area]]
  foreach corner $::timing_corners {
    lappend lines [format "setup_wns_%s_ps %.1f" $corner [corner_slack $corner max]]
    lappend lines [format "setup_tns_%s_ps %.1f" $corner [corner_tns $corner max]]
    lappend lines [format "hold_wns_%s_ps %.1f" $corner [corner_slack $corner min]]
    lappend lines [format "hold_tns_%s_ps %.1f" $corner [corner_tns $corner min]]
  }
  foreach {name value} $extra {
    lappend lines "$name $value"
  }
  set report [open [file join $::reports_dir $stage.rpt] w]
  puts $report [join $lines "\n"]
  close $report
  puts "FIGURES $stage\n  [join $lines "\n  "]"
}

# Clock latency, skew and the worst paths of each side, for the reports folder.
proc write_timing_reports {stage} {
  set base [file join $::reports_dir $stage]
  report_clock_latency > ${base}_latency.rpt
  report_clock_skew > ${base}_skew.rpt
  report_clock_skew -hold >> ${base}_skew.rpt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > ${base}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > ${base}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > ${base}_limits.rpt
}
