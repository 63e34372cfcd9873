source [file join [file dirname [info script]] platform.tcl]
source [file join $flow_dir common util.tcl]

open_stage 3_pdn
set block [ord::get_db_block]
set scan_enable [port_net scan_en]

# SWAP
# Each flop is rebuilt under its own name as the scan flop, D, CLK and QN on
# their old nets and SE on scan_en. SI stays open until the chains are
# stitched by location.
set swapped 0
set inverted 0
set left_out {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set scan_name [scan_master_name $master_name]
  if {$scan_name eq ""} {
    if {[is_register $master_name]} {
      lappend left_out [list [$inst getName] $master_name]
    }
    continue
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set pins [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster $scan_name] $name]

  # A new instance belongs to no group, so a fenced flop is put back in its fence.
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }

  lassign [cell_family $master_name] family
  if {$family in $scan_inverted_inputs} {
    # Q-output flop: the inverter at D makes QN carry the old Q
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $inverter_cell] "${name}_scan_inv"]
    if {$group ne "NULL"} {
      $group addInst $inverter
    }
    set inverted_net [new_net "${name}_scan_d"]
    [$inverter findITerm A] connect [dict get $pins D]
    [$inverter findITerm Y] connect $inverted_net
    dict set pins D $inverted_net
    dict set pins QN [dict get $pins Q]
    dict unset pins Q
    incr inverted
  }
  foreach {pin net} $pins {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
connect_supplies
puts "scan flops: $swapped swapped, $inverted of them behind an inverter at D"
foreach group [$block getGroups] {
  puts "group [$group getName]: [llength [$group getInsts]] cells"
}

# Registers without a scan twin (the reset synchronizers) stay out of the chains.
set handle [open [file join $reports_dir scan_left_out.txt] w]
foreach entry $left_out {
  puts $handle [join $entry " "]
}
close $handle
puts "registers left out of scan: [llength $left_out]"

save_stage 4_scan 1
