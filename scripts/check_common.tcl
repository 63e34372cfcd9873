# VERDICTS
set failures 0
set items 0
proc verdict {ok name detail} {
  puts [format "%s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  incr ::items
  if {!$ok} {
    incr ::failures
  }
}

# A fault in the inputs or the run stops the check with a failure. The script
# sets stop_summary to its own summary line for that case.
proc stop {message} {
  verdict 0 run $message
  puts $::stop_summary
  exit 1
}

# OPTIONS
# A fault in the options ends the run at once, without a summary line.
proc refuse {message} {
  verdict 0 run $message
  exit 1
}

# Name and value pairs over the defaults, each name one of those allowed.
proc read_options {arguments defaults allowed {required {}}} {
  if {[llength $arguments] % 2 != 0} {
    refuse "options come in pairs: $arguments"
  }
  set options $defaults
  foreach {name value} $arguments {
    if {$name ni $allowed} {
      refuse "unknown option $name"
    }
    dict set options $name $value
  }
  foreach name $required {
    if {![dict exists $options $name]} {
      refuse "option $name is missing"
    }
  }
  return $options
}

# SIMULATION
# The simulator command on the sources, with its log in log_file. Returns the
# log and the seconds taken. A run that fails or times out stops the check,
# after the last lines of its log.
proc simulate {command sources log_file limit_s} {
  set start [clock seconds]
  set status [catch {exec timeout $limit_s {*}$command {*}$sources > $log_file 2>@1} message]
  set seconds [expr {[clock seconds] - $start}]
  set handle [open $log_file]
  set log [read $handle]
  close $handle
  if {$status != 0} {
    puts [join [lrange [split [string trim $log] \n] end-9 end] \n]
    if {[lindex $::errorCode 0] eq "CHILDSTATUS" && [lindex $::errorCode 2] == 124} {
      stop "the simulator timed out after $seconds s (log in $log_file)"
    }
    stop "the simulator stopped after $seconds s: [lindex [split $message \n] 0] (log in $log_file)"
  }
  return [list $log $seconds]
}
