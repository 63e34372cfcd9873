# level: top
# expect: chain 30
# In a copy of the top netlist, the first scan input of u_slice1 is tied low
# where the top feeds it, so top chain 30 no longer reaches the slice's chain 0.
set handle [open [lindex $netlists 0]]
set text [read $handle]
close $handle

# Bit 0 is the last name of the concatenation on the port.
set start [string first ".scan_in(\{" $text [string first "mattoon_slice u_slice1 " $text]]
set end [string first "\})" $text $start]
set last [string last "," $text $end]
if {$start < 0 || $end < 0 || $last < $start} {
  error "no scan input connection found on u_slice1"
}
set copy [file join $work scan_top_slice_input_cut.v]
set handle [open $copy w]
puts -nonewline $handle [string replace $text [expr {$last + 1}] [expr {$end - 1}] " 1'b0"]
close $handle
lset netlists 0 $copy
