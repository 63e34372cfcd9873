source [file join [file dirname [info script]] platform.tcl]
source [file join $flow_dir common util.tcl]

# TIMING VIEW CONSTRAINTS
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
set view_sdc [file join $results_dir abstract.sdc]
set handle [open $view_sdc w]
puts $handle [join $kept "\n"]
close $handle

read_db [file join $results_dir 8_place.odb]
read_constraints $view_sdc
source $rc_script
estimate_parasitics -placement

# VIEWS
# One corner per session: with several loaded, every view takes the slow
# clock-to-output.
write_timing_model -library_name ${::env(DESIGN_NAME)}_$corner [file join $results_dir $::env(DESIGN_NAME)_$corner.lib]
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers [file join $results_dir $::env(DESIGN_NAME).lef]
}
