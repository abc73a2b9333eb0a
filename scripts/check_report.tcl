# ============================================================================
# check_report.tcl : report file and helpers of the own layout checks
# ============================================================================

# Opens the check's report in UMQ_OUT and names the check for its verdict
proc open_report {check file} {
  global handle check_name
  set check_name $check
  file mkdir $::env(UMQ_OUT)
  set handle [open [file join $::env(UMQ_OUT) $file] w]
}

proc say {text} {
  global handle
  puts $text
  puts $handle $text
}

proc give_up {message} {
  global check_name
  say "$check_name FAIL $message"
  exit 1
}

# Standard cells only: no macro, pad, cover, tap, filler or decap
proc is_counted {master} {
  if {[$master isBlock] || [$master isPad] || [$master isCover]} {
    return 0
  }
  set name [$master getName]
  foreach pattern {TAPCELL* FILLER* DECAP*} {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

# Level and database pairs of UMQ_LEVELS, each database present
proc level_databases {} {
  set levels $::env(UMQ_LEVELS)
  if {[llength $levels] == 0 || [llength $levels] % 2} {
    give_up "UMQ_LEVELS must pair each level with its database"
  }
  foreach {level odb_file} $levels {
    if {![file exists $odb_file]} {
      give_up "$level database $odb_file does not exist"
    }
  }
  return $levels
}
