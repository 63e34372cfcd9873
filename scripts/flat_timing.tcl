# Run in tclsh from the project's root. The timer runs this file again, once
# for each mode and corner, with that session's settings in FLAT_TIMING_SESSION.

set failures 0
set items 0
set no_parasitics 0
proc verdict {ok name detail} {
  if {$::no_parasitics} {
    set ok 0
    append detail "; no parasitics"
  }
  set line [format "%s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  puts $line
  if {[info exists ::item_file]} {
    puts $::item_file $line
    flush $::item_file
  }
  incr ::items
  if {!$ok} {
    incr ::failures
  }
}

if {![info exists ::env(FLAT_TIMING_SESSION)]} {
  # OPTIONS
  set options [dict create -top_netlist "" -top_spef "" -slice_netlist "" -slice_spef "" -work build/checks/flat \
    -case "" -modes {func shift} -corners {SS FF} -timer sta -threads 4 -limit_s 3600]
  set arguments $argv
  while {[llength $arguments] > 0} {
    set arguments [lassign $arguments name]
    if {$name eq "-no_parasitics"} {
      set no_parasitics 1
      continue
    }
    if {![dict exists $options $name] || [llength $arguments] == 0} {
      puts "FAIL run          unknown option or option without a value: $name"
      puts "FLAT TIMING FAIL: the run stopped"
      exit 1
    }
    set arguments [lassign $arguments value]
    dict set options $name $value
  }
  set work [file normalize [dict get $options -work]]
  file mkdir $work

  # FILES
  # Checked here, so that a missing file stops the run before any session.
  set needed [list constraints/top.sdc flow/common/platform.tcl [dict get $options -top_netlist] \
    [dict get $options -slice_netlist]]
  if {!$no_parasitics} {
    lappend needed [dict get $options -top_spef] [dict get $options -slice_spef]
  }
  if {[dict get $options -case] ne ""} {
    lappend needed [dict get $options -case]
  }
  set missing [lmap path $needed { expr {$path ne "" && [file isfile $path] ? [continue] : "'$path'" }}]
  set timer [auto_execok [dict get $options -timer]]
  if {[llength $missing] > 0} {
    verdict 0 files "missing: [join $missing {, }]"
  } elseif {$timer eq ""} {
    verdict 0 files "no timer command '[dict get $options -timer]'"
  } else {
    set sources [list [dict get $options -top_netlist] [dict get $options -slice_netlist]]
    if {!$no_parasitics} {
      lappend sources [dict get $options -top_spef] [dict get $options -slice_spef]
    }
    verdict 1 files [join $sources {, }]
  }
  if {[llength $missing] > 0 || $timer eq ""} {
    puts "FLAT TIMING FAIL: $items items, $failures failed; no session was run"
    exit 1
  }

  # SESSIONS
  # Every session item line is copied from its item file. A session that ends
  # without its closing line crashed or ran out of time.
  set script [file normalize [info script]]
  foreach mode [dict get $options -modes] {
    foreach corner [dict get $options -corners] {
      set name ${mode}_$corner
      set session [dict create mode $mode corner $corner work $work name $name no_parasitics $no_parasitics]
      foreach key {top_netlist top_spef slice_netlist slice_spef case} {
        set path [dict get $options -$key]
        dict set session $key [expr {$path eq "" ? "" : [file normalize $path]}]
      }
      set ::env(FLAT_TIMING_SESSION) $session
      file delete $work/$name.items
      set start [clock seconds]
      set status [catch {
        exec timeout [dict get $options -limit_s] {*}$timer -no_splash -threads [dict get $options -threads] -exit $script \
          > $work/$name.log 2>@1
      } message]
      set seconds [expr {[clock seconds] - $start}]
      unset ::env(FLAT_TIMING_SESSION)
      set lines {}
      if {[file isfile $work/$name.items]} {
        set handle [open $work/$name.items]
        set lines [split [string trimright [read $handle] \n] \n]
        close $handle
      }
      set closed 0
      foreach line $lines {
        if {[regexp {^(PASS|FAIL) } $line -> word]} {
          puts $line
          incr items
          if {$word eq "FAIL"} {
            incr failures
          }
        } elseif {$line eq "END"} {
          set closed 1
        } else {
          verdict 0 report "$name: unparsed item line: $line"
        }
      }
      set took [format "%d min %02d s" [expr {$seconds / 60}] [expr {$seconds % 60}]]
      if {!$closed} {
        set exit_code [expr {$status ? [lindex $::errorCode end] : 0}]
        verdict 0 session "$mode $corner stopped after $took (exit $exit_code), log $work/$name.log"
      } else {
        verdict 1 session "$mode $corner took $took, log $work/$name.log"
      }
    }
  }

  set summary "$items items, [expr {$items - $failures}] passed, $failures failed"
  if {$failures > 0} {
    puts "FLAT TIMING FAIL: $summary"
    exit 1
  }
  puts "FLAT TIMING PASS: $summary"
  exit 0
}

# SESSION
set session $::env(FLAT_TIMING_SESSION)
set work [dict get $session work]
set no_parasitics [dict get $session no_parasitics]
set label "[dict get $session mode] [dict get $session corner]"
set item_file [open $work/[dict get $session name].items w]

proc stop {name message} {
  verdict 0 $name $message
  puts $::item_file END
  close $::item_file
  exit 1
}

# Elapsed time in the log, for each step.
set session_start [clock seconds]
proc step {name} {
  puts "STEP $name at [expr {[clock seconds] - $::session_start}] s"
}

# The status, result and timer output of a script run in the caller's scope.
# The timer's own with_output_to_variable runs its body in a scope of its own
# and returns an error as its result.
proc capture {script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  return [list $status $result $text]
}

# A timer message is one of its warnings or errors, one a line.
proc messages {text} {
  return [lsearch -all -inline -regexp [split $text \n] {^(Warning|Error)}]
}

# LIBRARIES
# The platform script builds each corner's Liberty list. It also reads LEF and
# sets the thread count, which the timer alone does not need, so both are
# stubbed. The slice's settings give the memories in the slice.
step libraries
proc read_lef {path} {}
proc set_thread_count {count} {}
set lef_only 1
set ::env(LEVEL) slice
set ::env(DESIGN_NAME) mattoon_p2p
set ::env(RESULTS_DIR) $work
if {[catch {source flow/common/platform.tcl} message]} {
  stop libraries "platform script: $message"
}
lappend macro_cells fakeram7_256x32

set mode [dict get $session mode]
set corner [dict get $session corner]

if {[catch {corner_libraries $corner} libraries]} {
  stop libraries "$label: $libraries"
}

# A clock gate held open by scan_en passes no rising edge in the timer, because
# the condition on its falling arc disables the default arc. Each Liberty file
# with such a gate is read from a copy without that condition.
set mended 0
file mkdir $work/liberty
set libraries [lmap file $libraries {
  set handle [open $file]
  if {[string match *.gz $file]} {
    zlib push gunzip $handle
  }
  set text [read $handle]
  close $handle
  if {[regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text] == 0} {
    set file
  } else {
    set copy $work/liberty/[file tail [regsub {\.gz$} $file ""]]
    set handle [open $copy w]
    puts -nonewline $handle $text
    close $handle
    incr mended
    set copy
  }
}]

# The kit's cell libraries warn of timing groups on output pins at every read,
# so only errors count here.
lassign [capture { foreach file $libraries { read_liberty $file } }] status message text
if {$status} {
  stop libraries "$label: $message"
}
set found [lsearch -all -inline -glob [split $text \n] Error*]
verdict [expr {[llength $found] == 0}] libraries \
  "$label: [llength $libraries] Liberty files, $mended with clock gates mended, memories [join $macro_cells {, }][expr {[llength $found] ? "; [llength $found] errors, first: [lindex $found 0]" : ""}]"

# NETLISTS
step netlists
lassign [capture {
  read_verilog [dict get $session slice_netlist]
  read_verilog [dict get $session top_netlist]
  link_design mattoon_p2p
}] status message text
if {$status} {
  stop netlists "$label: $message"
}
if {[llength [messages $text]] > 0} {
  stop netlists "$label: [llength [messages $text]] messages, first: [lindex [messages $text] 0]"
}
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
foreach instance $slices {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne "mattoon_slice" || ![get_property $cell is_hierarchical]} {
    stop netlists "$label: $instance is not a linked mattoon_slice"
  }
}
verdict 1 netlists "$label: mattoon_p2p with [join $slices {, }] linked to the slice netlist"

# PARASITICS
# The top's SPEF goes first. A net read again replaces its parasitics, while a
# slice's SPEF adds to the top nets that its ports join.
step parasitics
if {$no_parasitics} {
  verdict 0 parasitics "$label: not read"
} else {
  lassign [capture {
    read_spef [dict get $session top_spef]
    foreach instance $slices {
      read_spef -path $instance [dict get $session slice_spef]
    }
  }] status message text
  set spef_log $work/[dict get $session name]_spef.txt
  set handle [open $spef_log w]
  puts -nonewline $handle $text
  close $handle
  if {$status} {
    stop parasitics "$label: $message"
  }
  set found [messages $text]
  verdict [expr {[llength $found] == 0}] parasitics \
    "$label: top and 4 slice reads, [llength $found] messages[expr {[llength $found] ? ", first: [lindex $found 0]; all in $spef_log" : ""}]"
}

# CONSTRAINTS
# The slice constraints give the slices' typical-only memories the 10% derate that the top's give only its own.
step constraints
set slice_memories [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $slice_memories
set_timing_derate -late 1.10 -cell_delay $slice_memories

# The SDC counts port budgets from the mean clock arrival, and propagates the
# clocks, only once the tree is marked as built. Note that its mean here also
# counts the memories' clock pins, which it tells from registers by their LEF,
# and the plain timer reads no LEF.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
lassign [capture { source constraints/top.sdc }] status message text
if {$status} {
  stop constraints "$label: $message"
}
set found [messages $text]
verdict [expr {[llength $found] == 0}] constraints \
  "$label: constraints/top.sdc, [llength $found] messages[expr {[llength $found] ? ", first: [lindex $found 0]" : ""}]"

set case [dict get $session case]
if {$case ne ""} {
  lassign [capture { source $case }] status message text
  if {$status} {
    stop case "$label: $case: $message"
  }
  set found [messages $text]
  verdict [expr {[llength $found] == 0}] case \
    "$label: $case, [llength $found] messages[expr {[llength $found] ? ", first: [lindex $found 0]" : ""}]"
}

# ANNOTATION
# A driver with no load has no wire, so no extractor writes a net for it: the
# spare cells' outputs, unused memory read bits and unused adder outputs. Such
# drivers are counted apart. Every other driver needs the parasitics of all its
# loads, tie cells' included.
step annotation
if {$no_parasitics} {
  verdict 0 annotation "$label: no SPEF was read"
} else {
  lassign [capture { report_parasitic_annotation -report_unannotated }] status message text
  set declared [dict create]
  set unannotated {}
  set partial [dict create]
  set unparsed [expr {$status ? [list "report failed: $message"] : {}}]
  set section ""
  foreach line [split [string trimright $text \n] \n] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
      set section unannotated
      dict set declared unannotated $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
      set section partial
      dict set declared partial $count
    } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
      lappend unannotated $name
    } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> driver]} {
      dict set partial $driver {}
    } elseif {$section eq "partial" && [regexp {^  (\S+)$} $line -> load] && [dict exists $partial $driver]} {
      dict lappend partial $driver $load
    } else {
      lappend unparsed $line
    }
  }
  if {![dict exists $declared unannotated] || ![dict exists $declared partial]
      || [dict get $declared unannotated] != [llength $unannotated] || [dict get $declared partial] != [dict size $partial]} {
    lappend unparsed "the counts ([dict values $declared]) are not those listed ([llength $unannotated], [dict size $partial])"
  }

  set loadless {}
  set bare {}
  foreach name $unannotated {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      lappend unparsed "driver $name not found"
      continue
    }
    set loads 0
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {[$other is_load] && ![$other is_hierarchical]} {
        incr loads
      }
    }
    $connected finish
    if {$loads == 0} {
      lappend loadless $name
    } else {
      lappend bare $name
    }
  }
  set loadless_list $work/[dict get $session name]_loadless.txt
  set handle [open $loadless_list w]
  puts -nonewline $handle [join [lmap name $loadless { format "%s\n" $name }] ""]
  close $handle
  set detail "$label: [llength $bare] drivers without parasitics, [dict size $partial] with loads missing, [llength $loadless] without a load left out (listed in $loadless_list)"
  if {[llength $bare] > 0} {
    append detail "; first without: [lindex $bare 0]"
  }
  if {[dict size $partial] > 0} {
    append detail "; first with loads missing: [lindex [dict keys $partial] 0] to [lindex [dict values $partial] 0 0]"
  }
  if {[llength $unparsed] > 0} {
    append detail "; [llength $unparsed] report lines not understood, first: [lindex $unparsed 0]"
  }
  verdict [expr {[llength $bare] == 0 && [dict size $partial] == 0 && [llength $unparsed] == 0}] annotation $detail
}

# CONSTRAINED ENDPOINTS
# Missing input delays are left out, because the resets have only a delay limit
# to their synchronizers.
step constrained
lassign [capture {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}] status message text
set found [lsearch -all -inline -not -exact [split [string trimright $text \n] \n] ""]
if {$status} {
  lappend found "check_setup failed: $message"
}
verdict [expr {[llength $found] == 0}] constrained \
  "$label: check_setup [expr {[llength $found] ? "reports [llength $found] lines, first: [join [lrange $found 0 1] { }]" : "is clean"}]"

# SETUP AND HOLD
# The timer's path reports leave out the ends of a set_min_delay or
# set_max_delay unless they are asked for by endpoint. The worst endpoint is
# therefore taken from the slack at every pin, and its path heads the report.
step slack
foreach {side word} {max setup min hold} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set failing [sta::endpoint_violation_count $side]
  set report $work/[dict get $session name]_$word.rpt
  set vertex [sta::worst_slack_vertex $side]
  if {![string is double -strict $worst] || abs($worst) > 1e20 || ![string is double -strict $total] || $vertex eq "NULL"} {
    verdict 0 $word "$label: no path is timed (worst slack '$worst', total '$total')"
    continue
  }
  set endpoint [$vertex pin]
  set startpoint [[[sta::vertex_worst_slack_path $vertex $side] start_path] pin]
  report_checks -path_delay $side -to $endpoint -format full_clock_expanded -digits 1 > $report
  report_checks -path_delay $side -group_path_count 20 -format full_clock_expanded -digits 1 >> $report
  verdict [expr {$worst >= 0}] $word [format "%s: WNS %+.1f ps, TNS %.1f ps, %d endpoints fail, at %s from %s" \
    $label $worst $total $failing [get_full_name $endpoint] [get_full_name $startpoint]]
}

# CLOCK ARRIVAL
# Each register's clock arrival is taken midway between early and late at its
# active edge, from that edge at the clock source. Memories are left out of the
# registers, as sign-off leaves them out of the mean arrival.
step arrival
set ideal [lmap clock [all_clocks] { expr {[$clock is_propagated] ? [continue] : [get_name $clock]} }]
if {[llength $ideal] > 0} {
  stop insertion "$label: ideal clocks [join $ideal {, }]"
}
set clock [lindex [get_clocks clk_core] 0]
set edges [dict create rise [sta::time_sta_ui [lindex [$clock waveform] 0]] fall [sta::time_sta_ui [lindex [$clock waveform] 1]]]
set arrivals [dict create]
set clock_pins [dict create]
set unclocked {}
foreach edge {rise fall} {
  foreach pin [all_registers -${edge}_clock $clock -clock_pins -edge_triggered] {
    set register [$pin instance]
    if {[get_property $register ref_name] in $macro_cells} {
      continue
    }
    set name [get_full_name $pin]
    set early [get_property $pin arrival_min_$edge]
    set late [get_property $pin arrival_max_$edge]
    if {![string is double -strict $early] || ![string is double -strict $late] || max(abs($early), abs($late)) > 1e20} {
      lappend unclocked $name
      continue
    }
    dict set arrivals $name [expr {($early + $late) / 2.0 - [dict get $edges $edge]}]
    dict set clock_pins [get_full_name $register] $pin
  }
}

proc spread {times} {
  set sum [tcl::mathop::+ 0.0 {*}$times]
  return [list [tcl::mathfunc::min {*}$times] [expr {$sum / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}

proc in_slice {name} {
  return [regexp {^u_slice\d/} $name]
}

proc in_group {group name} {
  return [expr {$group eq "top" ? ![in_slice $name] : [string match $group/* $name]}]
}

if {[dict size $arrivals] == 0} {
  stop insertion "$label: no register of clk_core has a clock arrival"
}
set mean [lindex [spread [dict values $arrivals]] 1]
foreach group [concat top $slices] {
  set times [dict values [dict filter $arrivals script {name time} { in_group $group $name }]]
  set stopped [lmap name $unclocked { expr {[in_group $group $name] ? $name : [continue]} }]
  if {[llength $times] == 0} {
    verdict 0 insertion "$label: $group has no register that clk_core reaches"
    continue
  }
  verdict [expr {[llength $stopped] == 0}] insertion [format "%s: %-8s %6d registers, min %.1f, mean %.1f, max %.1f ps%s" \
    $label $group [llength $times] {*}[spread $times] \
    [expr {[llength $stopped] ? ", [llength $stopped] registers without a clock arrival, first [lindex $stopped 0]" : ""}]]
}

# PORT REGISTERS
# Every register that a path from a top-level input ends at or a path to a
# top-level output starts from.
step ports
set found [dict create]
foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 1000000 \
               -endpoint_path_count 1 -unique_paths_to_endpoint] {
  if {[$end is_check]} {
    dict set found [get_full_name [[$end target_clk_path] pin]] 1
  }
}
foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
  dict set found [get_full_name $pin] 1
}
set port_registers [dict filter $arrivals script {name time} { dict exists $found $name }]

# 30 ps either side of the mean, the least bar of the sign-off command's clock
# check for this kit, which allows 5% of the period where that is more.
set skew_limit 30.0
if {[dict size $port_registers] == 0} {
  verdict 0 port_skew "$label: no port register found"
} else {
  set worst_name ""
  set worst_off 0.0
  set over 0
  dict for {name time} $port_registers {
    set off [expr {$time - $mean}]
    if {abs($off) > $skew_limit} {
      incr over
    }
    if {$worst_name eq "" || abs($off) > abs($worst_off)} {
      set worst_name $name
      set worst_off $off
    }
  }
  verdict [expr {$over == 0}] port_skew [format \
    "%s: %+.1f ps at %s from the mean %.1f ps of %d registers, limit %.0f ps; %d of %d port registers over" \
    $label $worst_off $worst_name $mean [dict size $arrivals] $skew_limit $over [dict size $port_registers]]
}

# RELAY REGISTERS
# The top's channel relays against the slice registers whose data they carry,
# in each direction.
step relays
set relay_names [lmap name [dict keys $clock_pins] { expr {![in_slice $name] && [string match *g_channel* $name] ? $name : [continue]} }]
set relay_cells [lmap name $relay_names { [dict get $clock_pins $name] instance }]
set outward [dict create]
set inward [dict create]
if {[llength $relay_cells] > 0} {
  foreach pin [get_fanout -from [get_pins -of_objects $relay_cells -filter "direction == output"] -flat -endpoints_only] {
    set register [get_full_name [$pin instance]]
    if {[$pin port_name] eq "D" && [in_slice $register] && [dict exists $clock_pins $register]} {
      set name [get_full_name [dict get $clock_pins $register]]
      dict set outward $name [dict get $arrivals $name]
    }
  }
  set relay_data [lmap pin [get_pins -of_objects $relay_cells -filter "direction == input"] {
    expr {[$pin port_name] eq "D" ? $pin : [continue]}
  }]
  foreach pin [get_fanin -to $relay_data -flat -startpoints_only] {
    set name [get_full_name $pin]
    if {[in_slice $name] && [dict exists $arrivals $name]} {
      dict set inward $name [dict get $arrivals $name]
    }
  }
}
set partners [dict merge $outward $inward]
if {[llength $relay_names] == 0 || [dict size $partners] == 0} {
  verdict 0 relay_offset "$label: [llength $relay_names] relay registers, [dict size $partners] slice registers that exchange data with them"
} else {
  set relay_mean [lindex [spread [lmap name $relay_names { dict get $arrivals [get_full_name [dict get $clock_pins $name]] }]] 1]
  set detail [format "%s: relays %+.1f ps from the %d slice registers they exchange data with (relay mean %.1f ps over %d" \
    $label [expr {$relay_mean - [lindex [spread [dict values $partners]] 1]}] [dict size $partners] $relay_mean [llength $relay_names]]
  foreach {direction group} [list "they drive" $outward "that drive them" $inward] {
    if {[dict size $group] > 0} {
      append detail [format ", %+.1f ps from the %d %s" [expr {$relay_mean - [lindex [spread [dict values $group]] 1]}] [dict size $group] $direction]
    }
  }
  verdict 1 relay_offset "$detail)"
}

step done
puts $item_file END
close $item_file
exit [expr {$failures > 0}]
