source [file join [file dirname [info script]] platform.tcl]

read_def $::env(PICTURE_DEF)

# cells, macros and blockages; signal and clock wires only when asked for
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 800}]
set wires [expr {[info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES) ? "true" : "false"}]
save_image -width $width \
  -display_option [list Nets/Signal $wires] -display_option [list Nets/Clock $wires] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
