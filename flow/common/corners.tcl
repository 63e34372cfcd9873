# TIMING CORNERS
# From the clock tree on, one session holds the slow and the fast corner, so
# that repair sees setup and hold at both. The platform script is sourced
# with lef_only set, and the Liberty of each corner is read here instead.
set library_groups {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}

proc corner_libraries {corner} {
  set files {}
  foreach vt {LVT RVT SLVT} {
    dict for {group date} $::library_groups {
      set stem [file join $::platform_dir lib NLDM asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}]
      set found [glob -nocomplain $stem.lib $stem.lib.gz]
      if {[llength $found] != 1} {
        error "no single Liberty file for $stem"
      }
      lappend files [lindex $found 0]
    }
  }
  # the memories have a typical view only, used at every corner
  foreach macro $::macro_cells {
    lappend files [file join $::platform_dir lib NLDM $macro.lib]
  }
  return [concat $files [dict get $::block_libs $corner]]
}

define_corners {*}$timing_corners
foreach timing_corner $timing_corners {
  foreach file [corner_libraries $timing_corner] {
    read_liberty -corner $timing_corner $file
  }
}

# Worst slack and total negative slack of one corner, in ps.
proc corner_slack {corner side} {
  return [expr {[sta::worst_slack_scene [sta::find_scene $corner] $side] * 1e12}]
}

proc corner_tns {corner side} {
  return [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side] * 1e12}]
}
