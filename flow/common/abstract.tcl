source [file join [file dirname [info script]] platform.tcl]
source [file join $flow_dir common util.tcl]

# SOURCE
# The early views come from the placed database with estimated wires. The
# views that the top is signed off with come from the routed database, its
# extracted parasitics and its built clock tree, so that they carry the
# slice's own clock latency.
set source_db [file join $results_dir 8_place.odb]
set views_dir $results_dir
if {[info exists ::env(ABSTRACT_DB)]} {
  set source_db $::env(ABSTRACT_DB)
  set views_dir [file dirname $source_db]
}
if {[info exists ::env(VIEWS_DIR)]} {
  set views_dir $::env(VIEWS_DIR)
  file mkdir $views_dir
}
set routed [info exists ::env(ABSTRACT_SPEF)]
if {$routed} {
  set clock_tree_built 1
}

# TIMING VIEW CONSTRAINTS
# The model leaves out the setup arc of an input under a false path from it, so
# the views for sign-off and hand-off take the constraints' view mode, which
# has none of the layout's. The views that the top is laid out on take the
# layout mode (VIEW_MODE=flow), as the top's own constraints do there.
set mode view
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
}

# The model would count the driving cell of the clock port into every arc, so
# the view is written from a copy of the constraints without driving cells.
set handle [open $::env(SDC_FILE) r]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle
set kept {}
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    lappend kept $line
  }
}
set view_sdc [file join $views_dir abstract_$corner.sdc]
set handle [open $view_sdc w]
puts $handle [join $kept "\n"]
close $handle

read_db $source_db
read_constraints $view_sdc
source $rc_script
if {$routed} {
  read_spef $::env(ABSTRACT_SPEF)
} else {
  estimate_parasitics -placement
}

# VIEWS
# One corner per session: with several loaded, every view takes the slow
# clock-to-output.
write_timing_model -library_name ${::env(DESIGN_NAME)}_$corner [file join $views_dir $::env(DESIGN_NAME)_$corner.lib]
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers [file join $views_dir $::env(DESIGN_NAME).lef]
}
