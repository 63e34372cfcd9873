# TIMING CORNERS
# From the clock tree on, one session holds the slow and the fast corner, so
# that repair sees setup and hold at both. The platform script is sourced
# with lef_only set, and the Liberty of each corner (its corner_libraries) is
# read here instead.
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
