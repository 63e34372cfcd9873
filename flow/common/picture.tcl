source [file join [file dirname [info script]] platform.tcl]

read_def $::env(PICTURE_DEF)

# cells, macros and blockages, no wires
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 800}]
save_image -width $width \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
