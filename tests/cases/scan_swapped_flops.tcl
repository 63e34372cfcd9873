# expect: chain 3
# Two neighbouring flops of chain 3 trade places in the list, as a stitch that
# did not follow its own order would leave them.
dict update simulated 3 chain {
  set flops [dict get $chain flops]
  dict set chain flops [lreplace $flops 400 401 [lindex $flops 401] [lindex $flops 400]]
}
