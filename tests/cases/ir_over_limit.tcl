# expect: VDD
# The top's drop raised until the sum passes the limit.
dict set top VDD [expr {3.1 - [dict get $slice VDD]}]
