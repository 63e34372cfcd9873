# expect: chain 5
# The scan input of the flop at position 300 of chain 5 is tied low in a copy
# of the netlist, which cuts the chain there.
set flop [lindex [dict get $simulated 5 flops] 300]
set handle [open [lindex $netlists 0]]
set text [read $handle]
close $handle
set start [string first "\\$flop " $text]
set end [string first ";" $text $start]
if {$start < 0 || ![regsub {\.SI\([^)]*\)} [string range $text $start $end] {.SI(1'b0)} instance]} {
  error "no scan input found on $flop"
}
set copy [file join $work scan_cut_chain.v]
set handle [open $copy w]
puts -nonewline $handle [string replace $text $start $end $instance]
close $handle
lset netlists 0 $copy
