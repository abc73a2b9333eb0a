# ============================================================================
# views_common.tcl : procedures shared by the view writers of both levels
# ============================================================================

# Check results, counted in ::failures
set ::failures 0
proc report {name passed value} {
  if {$passed} {
    puts "PASS $name $value"
  } else {
    puts "FAIL $name $value"
    incr ::failures
  }
}

# The macro of one design in an abstract, read back as a library of its own
proc abstract_master {lef design code} {
  read_lef -library $lef
  foreach lib [[ord::get_db] getLibs] {
    set found [$lib findMaster $design]
    if {$found ne "NULL"} {
      set master $found
    }
  }
  if {![info exists master]} {
    utl::error FLW $code "no macro $design in $lef"
  }
  return $master
}

# Supplies of a timing view as pg_pin groups, as in the platform's cell
# libraries, with a voltage map and the given notes after nom_voltage.
# write_timing_model gives a supply port as a plain input, which a reader
# takes for an unconnected signal pin: that pin becomes the group. A supply
# without a port gets its group at the head of the cell, unless every
# supply must have come as a port.
proc liberty_supplies {liberty supplies notes ports_only} {
  set handle [open $liberty]
  set text   [read $handle]
  close $handle
  if {![regexp {\n  nom_voltage\s*:\s*([0-9.]+);\n} $text nominal voltage]} {
    utl::error FLW 853 "no nom_voltage in $liberty"
  }
  set anchor "\n    is_macro_cell : true;\n"
  set maps   {}
  set heads  {}
  foreach {name kind} $supplies {
    set group [format "    pg_pin(\"%s\") {\n      pg_type : primary_%s;\n      voltage_name : \"%s\";\n    }" \
                 $name [string tolower $kind] $name]
    set found [regsub "\n    pin\\(\"$name\"\\) \\{\n      direction : input;\n      capacitance : \[0-9.\]+;\n    \\}" \
                 $text "\n$group" text]
    if {$found > 1 || ($found == 0 && $ports_only)} {
      utl::error FLW 854 "supply port $name not found once in $liberty"
    }
    if {$found == 0} {
      append heads "$group\n"
    }
    append maps "  voltage_map ($name, [expr {$kind eq "POWER" ? $voltage : 0}]);\n"
  }
  if {$heads ne ""} {
    if {[string first $anchor $text] < 0} {
      utl::error FLW 865 "no macro cell in $liberty"
    }
    set text [string map [list $anchor "$anchor$heads"] $text]
  }
  set handle [open $liberty w]
  puts -nonewline $handle [string map [list $nominal "$nominal$maps$notes"] $text]
  close $handle
}
