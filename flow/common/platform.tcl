# PLATFORM AND LIBRARIES
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) [file join $::env(FLOW_HOME) platforms asap7]
}
foreach name {LEVEL DESIGN_NAME RESULTS_DIR} {
  if {![info exists ::env($name)]} {
    error "environment variable $name is not set"
  }
}
set level $::env(LEVEL)
set platform_dir $::env(PLATFORM_DIR)
set results_dir $::env(RESULTS_DIR)
set reports_dir [expr {[info exists ::env(REPORTS_DIR)] ? $::env(REPORTS_DIR) : $results_dir}]
file mkdir $results_dir $reports_dir

set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]

source [file join $flow_dir common settings.tcl]
source [file join $flow_dir $level settings.tcl]

# LEF
read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  read_lef [file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach macro $macro_cells {
  read_lef [file join $platform_dir lef $macro.lef]
}
foreach lef $block_lefs {
  read_lef $lef
}

# LIBERTY
# Library files carry their own release dates, so the names are built group by group.
# The memories have a typical view only, used at every corner.
set library_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}

proc corner_libraries {corner} {
  set files {}
  foreach vt {LVT RVT SLVT} {
    dict for {group date} $::library_dates {
      set stem [file join $::platform_dir lib NLDM asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}]
      set found [glob -nocomplain $stem.lib $stem.lib.gz]
      if {[llength $found] != 1} {
        error "no single Liberty file for $stem"
      }
      lappend files [lindex $found 0]
    }
  }
  foreach macro $::macro_cells {
    lappend files [file join $::platform_dir lib NLDM $macro.lib]
  }
  return [concat $files [dict get $::block_libs $corner]]
}

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
if {[info exists lef_only]} {
  return
}
foreach file [corner_libraries $corner] {
  read_liberty $file
}
