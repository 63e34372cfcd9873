# expect: chain_length
# stage: placed
# Chain 1 hung on the end of chain 0, so one chain holds both.
set block [ord::get_db_block]

# CHAIN 0 TAIL
set net [[$block findBTerm {scan_out[0]}] getNet]
set tail_pin ""
while {1} {
  set driver [$net getFirstOutput]
  set inst [$driver getInst]
  if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
    break
  }
  set tail_pin [$inst findITerm A]
  set net [$tail_pin getNet]
}
$tail_pin disconnect

# CHAIN 1 HEAD
set nets [list [[$block findBTerm {scan_in[1]}] getNet]]
set head_pin ""
while {$head_pin eq "" && [llength $nets] > 0} {
  set nets [lassign $nets next]
  foreach iterm [$next getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set head_pin $iterm
      break
    }
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      lappend nets [[$inst getFirstOutput] getNet]
    }
  }
}
$head_pin disconnect
$head_pin connect $net
