# Run in tclsh from the project's root. The simulator command comes from the
# make include, and the script adds the source files to it.

source [file join [file dirname [info script]] check_common.tcl]
set stop_summary "SCAN SHIFT FAIL: the run stopped, no chain was judged"

# OPTIONS
set options [read_options $argv [dict create -limit_s 900 -case "" -blocks {} -block_netlist "" -block_chains ""] \
  {-limit_s -netlist -chains -work -simulator -models -bench -case -blocks -block_netlist -block_chains} \
  {-netlist -chains -work -simulator -models -bench}]

# INPUT FILES
set netlists [list [dict get $options -netlist]]
set files [list [dict get $options -chains] [dict get $options -bench] {*}[dict get $options -models]]
if {[dict get $options -blocks] ne ""} {
  lappend netlists [dict get $options -block_netlist]
  lappend files [dict get $options -block_chains]
}
foreach file [concat $netlists $files] {
  if {$file eq "" || ![file isfile $file]} {
    stop "input file '$file' is missing"
  }
}
set work [dict get $options -work]
file mkdir $work

# CHAIN LISTS
# A list holds "chain INDEX clock CLOCK length COUNT" and then one flop a line,
# from scan_in to scan_out, with the database's escapes before brackets.
proc read_chains {path} {
  set chains [dict create]
  set handle [open $path]
  set number 0
  set index ""
  while {[gets $handle line] >= 0} {
    incr number
    if {[regexp {^chain (\d+) clock (\S+) length (\d+)$} $line -> index clock length]} {
      if {[dict exists $chains $index]} {
        close $handle
        stop "$path line $number: chain $index is listed twice"
      }
      dict set chains $index [dict create clock $clock declared $length flops {}]
    } elseif {$index ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
      dict update chains $index chain {
        dict lappend chain flops [string map {\\ ""} $name]
      }
    } elseif {[string trim $line] ne ""} {
      close $handle
      stop "$path line $number is not read: $line"
    }
  }
  close $handle
  if {[dict size $chains] == 0} {
    stop "$path lists no chain"
  }
  return $chains
}

# NETLISTS
# One module a file. Its ports and the master of every instance are read.
proc read_netlist {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {![regexp -line {^module\s+(\S+)} $text -> module]} {
    stop "$path holds no module"
  }
  set ports [dict create]
  foreach {line direction msb name} [regexp -all -line -inline {^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?(\w+)\s*;} $text] {
    dict set ports $name [dict create direction $direction width [expr {$msb eq "" ? 1 : $msb + 1}]]
  }
  set instances [dict create]
  foreach {line master name} [regexp -all -line -inline {^\s*(\w+)\s+(\\\S+|\w+)\s*\(} $text] {
    if {$master ni {module input output inout wire assign}} {
      dict set instances [string trimleft $name \\] $master
    }
  }
  set physical [lsort -unique [lmap master [dict values $instances] {
    expr {[regexp {^(TAPCELL|FILLER|DECAP)} $master] ? $master : [continue]}
  }]]
  return [dict create module $module ports $ports instances $instances physical $physical]
}

set design [read_netlist [dict get $options -netlist]]
set chains [dict create]
dict for {index chain} [read_chains [dict get $options -chains]] {
  dict set chain scope ""
  dict set chains $index $chain
}

# The blocks' chains join the level's at the index given for each instance,
# and the block's netlist is simulated in each place.
set block_design ""
if {[dict get $options -blocks] ne ""} {
  set block_design [read_netlist [dict get $options -block_netlist]]
  set block_chains [read_chains [dict get $options -block_chains]]
  foreach {instance first} [dict get $options -blocks] {
    if {![dict exists $design instances $instance]} {
      stop "no instance $instance in [dict get $options -netlist]"
    }
    if {[dict get $design instances $instance] ne [dict get $block_design module]} {
      stop "$instance is a [dict get $design instances $instance], not a [dict get $block_design module]"
    }
    dict for {index chain} $block_chains {
      set top_index [expr {$first + $index}]
      if {[dict exists $chains $top_index]} {
        stop "chain $top_index is listed at the top and in $instance"
      }
      dict set chain scope $instance
      dict set chains $top_index $chain
    }
  }
}

# CHAINS AGAINST THE PORTS AND THE NETLIST
# Every scan_in bit needs a chain, and every listed flop must be a scan flop of
# the netlist, whose only output is QN.
foreach port {scan_in scan_out scan_en scan_mode} {
  if {![dict exists $design ports $port]} {
    stop "the netlist has no port $port"
  }
}
set chain_count [dict get $design ports scan_in width]
if {[dict get $design ports scan_out width] != $chain_count} {
  stop "scan_in has $chain_count bits and scan_out [dict get $design ports scan_out width]"
}
dict for {index chain} $chains {
  if {$index >= $chain_count} {
    stop "chain $index is listed, the netlist has $chain_count scan ports"
  }
}

set simulated [dict create]
for {set index 0} {$index < $chain_count} {incr index} {
  if {![dict exists $chains $index]} {
    verdict 0 "chain $index" "no chain list names this chain, so it is not simulated"
    continue
  }
  set chain [dict get $chains $index]
  set flops [dict get $chain flops]
  set scope [dict get $chain scope]
  set owner [expr {$scope eq "" ? $design : $block_design}]
  set faults {}
  if {[llength $flops] != [dict get $chain declared]} {
    lappend faults "the list declares [dict get $chain declared] flops and names [llength $flops]"
  }
  if {[llength $flops] == 0} {
    lappend faults "the list names no flop"
  }
  foreach name $flops {
    if {![dict exists $owner instances $name]} {
      lappend faults "$name is not in the netlist"
      break
    }
    if {![string match SDF* [dict get $owner instances $name]]} {
      lappend faults "$name is a [dict get $owner instances $name], not a scan flop"
      break
    }
  }
  if {[llength [lsort -unique $flops]] != [llength $flops]} {
    lappend faults "a flop is listed twice"
  }
  if {[llength $faults] > 0} {
    verdict 0 "chain $index" "length [llength $flops], [join $faults {; }], so it is not simulated"
    continue
  }
  dict set simulated $index $chain
}
if {[dict size $simulated] == 0} {
  stop "no chain can be simulated"
}

# CASE
# A failing case edits the chain lists or copies and edits a netlist here.
if {[dict get $options -case] ne ""} {
  set case_file [dict get $options -case]
  if {![file isfile $case_file]} {
    stop "case $case_file is missing"
  }
  if {[catch {source $case_file} message]} {
    stop "case $case_file: $message"
  }
}

# HARNESS
# Written for the simulator beside the bench: the chain lengths, the design
# with every other input low and resets released, and the state of every
# listed flop by its hierarchical name.
proc verilog_name {name} {
  return [expr {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name] ? $name : "\\$name "}]
}

set max_length 1
set lengths {}
for {set index 0} {$index < $chain_count} {incr index} {
  set length [expr {[dict exists $simulated $index] ? [llength [dict get $simulated $index flops]] : 0}]
  lappend lengths $length
  set max_length [expr {max($max_length, $length)}]
}

set clock_ports {clk_core clk_ref}
set reset_ports {rst_core_n rst_ref_n}
set harness_file [file join $work scan_harness.sv]
set handle [open $harness_file w]
puts $handle "package scan_chains_pkg;"
puts $handle "  localparam int CHAINS = $chain_count;"
puts $handle "  localparam int MAX_LENGTH = $max_length;"
puts $handle "  localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $handle "endpackage"
puts $handle ""
puts $handle "module scan_harness"
puts $handle "  import scan_chains_pkg::*;"
puts $handle "("
puts $handle "  input  logic clk,"
puts $handle "  input  logic scan_en,"
puts $handle "  input  logic scan_mode,"
puts $handle "  input  logic \[CHAINS-1:0\] scan_in,"
puts $handle "  output logic \[CHAINS-1:0\] scan_out,"
puts $handle "  output logic \[CHAINS-1:0\]\[MAX_LENGTH-1:0\] state"
puts $handle ");"
puts $handle ""
set connections {}
set clocked 0
dict for {port info} [dict get $design ports] {
  if {$port in {scan_in scan_out scan_en scan_mode}} {
    lappend connections "    .$port ($port)"
  } elseif {[dict get $info direction] ne "input"} {
    continue
  } elseif {$port in $clock_ports} {
    lappend connections "    .$port (clk)"
    incr clocked
  } elseif {$port in $reset_ports} {
    lappend connections "    .$port (1'b1)"
  } else {
    lappend connections "    .$port ('0)"
  }
}
if {$clocked == 0} {
  close $handle
  stop "the netlist has none of the clock ports $clock_ports"
}
puts $handle "  [dict get $design module] dut ("
puts $handle [join $connections ",\n"]
puts $handle "  );"
puts $handle ""
dict for {index chain} $simulated {
  set scope [dict get $chain scope]
  set prefix [expr {$scope eq "" ? "dut" : "dut.[verilog_name $scope]"}]
  set position 0
  foreach name [dict get $chain flops] {
    puts $handle "  assign state\[$index\]\[$position\] = $prefix.[verilog_name $name].QN;"
    incr position
  }
}
puts $handle "endmodule"

# The cell models leave out tap, fill and decap cells. These have no pins, so
# empty modules stand in for them.
set physical [dict get $design physical]
if {$block_design ne ""} {
  set physical [lsort -unique [concat $physical [dict get $block_design physical]]]
}
foreach master $physical {
  puts $handle ""
  puts $handle "module $master;"
  puts $handle "endmodule"
}
close $handle

# SIMULATION
set log_file [file join $work scan_shift.log]
set sources [concat [dict get $options -models] $netlists [list $harness_file [dict get $options -bench]]]
lassign [simulate [dict get $options -simulator] $sources $log_file [dict get $options -limit_s]] log seconds
if {![regexp -line {^SCAN SHIFT DONE edges (\d+)$} $log -> edges]} {
  stop "the simulation log $log_file has no end line"
}

# VERDICTS
# The bench reports, for each chain, the flops that held a wrong bit after
# loading and the scan_out cycles that differed from the pattern shifted in.
foreach index [lsort -integer [dict keys $simulated]] {
  set chain [dict get $simulated $index]
  set flops [dict get $chain flops]
  set length [llength $flops]
  set pattern "^CHAIN $index LENGTH (\\d+) LOAD_ERRORS (\\d+) LOAD_FIRST (-?\\d+) UNLOAD_ERRORS (\\d+) UNLOAD_FIRST (-?\\d+) COMPARED (\\d+)\$"
  if {![regexp -line $pattern $log -> reported load_errors load_first unload_errors unload_first compared]} {
    verdict 0 "chain $index" "length $length, the bench reported nothing for it"
    continue
  }
  set where [expr {[dict get $chain scope] eq "" ? "" : " in [dict get $chain scope]"}]
  set polarity [expr {$length % 2 ? "inverting" : "not inverting"}]
  set detail "length $length ($polarity), [dict get $chain clock], $compared bits compared at scan_out"
  if {$reported != $length} {
    verdict 0 "chain $index" "$detail, the bench took $reported flops"
  } elseif {$compared == 0} {
    verdict 0 "chain $index" "$detail, nothing was compared"
  } elseif {$load_errors > 0} {
    verdict 0 "chain $index" "$detail, $load_errors flop samples held a wrong bit after loading, first [lindex $flops $load_first]$where at position $load_first"
  } elseif {$unload_errors > 0} {
    verdict 0 "chain $index" "$detail, $unload_errors of them differed, first after $unload_first edges"
  } else {
    verdict 1 "chain $index" $detail
  }
}

set summary "$chain_count chains, [expr {$chain_count - $failures}] passed, $failures failed, $edges shift edges simulated in $seconds s"
if {$failures > 0} {
  puts "SCAN SHIFT FAIL: $summary"
  exit 1
}
puts "SCAN SHIFT PASS: $summary"
