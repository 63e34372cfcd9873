# SLICE CLOCK PINS ONE BUFFER EARLIER
# Flat timing put the top's registers 21 ps before the slices' registers,
# whose mean sets the port budgets, and the slices' inputs were then padded
# for hold at the top. Each slice's clock pin hangs on a leaf buffer of its
# own; the pin is moved to that buffer's input net and the buffer removed,
# which takes one buffer's delay off every slice register.
set slice_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_cell} {
    lappend slice_insts $inst
  }
}
set bypassed 0
foreach inst $slice_insts {
  set pin [$inst findITerm clk_core]
  set leaf [$pin getNet]
  set buffer [[$leaf getFirstOutput] getInst]
  if {[llength [$leaf getITerms]] != 2 || [[$buffer getMaster] getName] ni $clock_buffers} {
    continue
  }
  set upper [[$buffer findITerm A] getNet]
  $pin disconnect
  $pin connect $upper
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $leaf
  incr bypassed
}
puts "slice clock pins moved above their leaf buffers: $bypassed"
