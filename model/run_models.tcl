set model_dir [file dirname [file normalize [info script]]]
set build [file normalize [lindex $argv 0]]
set selected [lrange $argv 1 end]
set time_limit 300

# RUNS
# Each run names its model, the constants it changes and the assertion or
# error that must stop it. An empty expectation means the run must pass.
set runs {
  message            merge_message   {}                        {}
  message_no_failure merge_message   {FAILURES false}          {}
  pipeline           parent_pipeline {}                        {}
  pipeline_reuse     parent_pipeline {BANK_SLOTS 2 REQUESTS 2} {}

  first_outstanding_exempt merge_message {RESERVE_BY_POSITION false}
    {no free slot for a buffered beat}
  reservation_freed_at_write merge_message {HOLD_SLOT_UNTIL_EMPTY false}
    {no free slot for a buffered beat}
  parent_freed_before_drain merge_message {FREE_AFTER_LAST_BEAT false FAILURES false}
    {deadlock}
  parent_freed_before_ca merge_message {FREE_AFTER_LAST_BEAT false}
    {deadlock}
  ca_before_released_beats merge_message {CA_AFTER_RELEASED false}
    {CA byte count differs from the bytes still owed}
  retired_tag_reused merge_message {RETIRE_QUARANTINE false}
    {completion of an earlier request taken for the current one}
  length_in_tag_entry merge_message {LENGTH_IN_FLOPS false}
    {CA without a byte count}
  record_not_forwarded parent_pipeline {FORWARD_RECORD false}
    {next expected offset differs from the beats seen}
  written_not_forwarded parent_pipeline {FORWARD_WRITTEN false}
    {parent state taken from a read that met a write}
  bypass_past_due_beats parent_pipeline {BUFFER_BEHIND_DUE false}
    {beat out of address order at the port}
  forward_any_parent parent_pipeline {MATCH_PARENT false}
    {next expected offset differs from the beats seen}

  resume            resume_pipeline {}                {}
  resume_unsplit    resume_pipeline {UNSPLIT 1}       {}
  resume_reuse      resume_pipeline {REQUESTS 2}      {}
  resume_interleave resume_pipeline {INTERLEAVE true} {}
  resume_granule resume_pipeline
    {P0_PIECE1_BEATS 4 P0_PIECE2_BEATS 2 P1_PIECE1_BEATS 1 MAX_BEATS 7 BANK_SLOTS 3}
    {}
  resume_drain_full resume_pipeline {PARENTS 3 DRAINS 1 PORT_STALLS false} {}
  drain_ignores_stage5_parent resume_pipeline {SAME_PARENT_WAITS false} {}

  walk_ignores_moving resume_pipeline
    {P0_PIECE1_BEATS 4 P0_PIECE2_BEATS 2 P1_PIECE1_BEATS 1 MAX_BEATS 7 BANK_SLOTS 3
     PORT_STALLS false BUSY_MOVING false}
    {buffered beat left behind its drain}
  walk_ignores_stage5 resume_pipeline
    {P0_PIECE1_BEATS 4 P0_PIECE2_BEATS 2 P1_PIECE1_BEATS 1 MAX_BEATS 7 BANK_SLOTS 3
     PORT_STALLS false BUSY_STAGE5 false}
    {buffered beat left behind its drain}
  probe_ignores_stage5 resume_pipeline
    {P0_PIECE1_BEATS 4 P0_PIECE2_BEATS 2 P1_PIECE1_BEATS 1 MAX_BEATS 7 BANK_SLOTS 3
     PORT_STALLS false PROBE_STAGE5 false}
    {buffered beat left behind its drain}
  resume_point_ignored resume_pipeline
    {P0_PIECE1_BEATS 4 P0_PIECE2_BEATS 2 P1_PIECE1_BEATS 1 MAX_BEATS 7 BANK_SLOTS 3
     PORT_STALLS false RESUME_PATH false}
    {next expected offset differs from the beats seen}
  resume_written_not_forwarded resume_pipeline
    {P0_PIECE1_BEATS 4 P0_PIECE2_BEATS 2 P1_PIECE1_BEATS 1 MAX_BEATS 7 BANK_SLOTS 3
     PORT_STALLS false FORWARD_LAST false}
    {parent state taken from a read that met a write}
  bypass_past_drained_beats resume_pipeline
    {P0_PIECE1_BEATS 4 P0_PIECE2_BEATS 2 P1_PIECE1_BEATS 1 MAX_BEATS 7 BANK_SLOTS 3
     PORT_STALLS false HOLD_ORDER false}
    {beat out of address order at the port}
}

if {[auto_execok rumur] eq ""} {
  puts stderr "rumur not found (Debian package rumur)"
  exit 1
}
file mkdir $build

# MODEL COPY WITH CHANGED CONSTANTS
proc write_model {source target settings} {
  set channel [open $source]
  set text [read $channel]
  close $channel
  foreach {name value} $settings {
    set count [regsub -line "^(\\s+$name): \[^;\]+;" $text "\\1: $value;" text]
    if {$count != 1} {
      error "constant $name found $count times in $source"
    }
  }
  set channel [open $target w]
  puts -nonewline $channel $text
  close $channel
}

set passed 0
set failed 0
puts [format "%-28s %-8s %12s %8s  %s" run result states seconds note]
foreach {name model settings expected} $runs {
  if {[llength $selected] && $name ni $selected} {
    continue
  }
  set base [file join $build $name]
  write_model [file join $model_dir $model.m] $base.m $settings

  # Two threads, deadlock as a state with no enabled rule: the pipeline
  # model idles forever once done, so stuttering is not a deadlock there.
  exec -ignorestderr rumur --threads 2 --deadlock-detection stuck --output $base.c $base.m
  exec -ignorestderr cc -std=c11 -O2 -mcx16 -o $base $base.c -lpthread

  set start [clock milliseconds]
  set status 0
  if {[catch {exec timeout $time_limit $base > $base.log 2>@1} message options]} {
    set code [lindex [dict get $options -errorcode] 0]
    if {$code ne "CHILDSTATUS"} {
      error "$name: $message"
    }
    set status [lindex [dict get $options -errorcode] 2]
  }
  set seconds [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]]

  set channel [open $base.log]
  set log [read $channel]
  close $channel
  set states -
  regexp {(\d+) states, \d+ rules fired} $log -> states

  if {$status == 124} {
    set result FAIL
    set note "over $time_limit s"
  } elseif {$expected eq ""} {
    if {$status == 0 && [string match "*No error found.*" $log]} {
      set result pass
      set note ""
    } else {
      set result FAIL
      set note "see $base.log"
    }
  } elseif {$status != 0 && [string first $expected $log] >= 0} {
    set result pass
    set note "stopped by: $expected"
  } else {
    set result FAIL
    set note "expected to stop with: $expected"
  }
  if {$result eq "pass"} {
    incr passed
  } else {
    incr failed
  }
  puts [format "%-28s %-8s %12s %8s  %s" $name $result $states $seconds $note]
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
