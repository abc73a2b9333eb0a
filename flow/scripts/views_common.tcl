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

# ============================================================================
# Early timing view
# ============================================================================
# write_timing_model gives each output its latest clock to output, and each
# input its hold constraint at the boundary's clock slew. The early view
# holds the earliest clock to output and the hold constraint of the
# shortest path, each tabulated against the clock pin's slew, and is read
# as the minimum library beside the late view.
#
# The clock pin is driven by each step of a ladder of driving cells and
# extra loads at the pin, in fF, and the slew that each step gives at the
# pin is a table point. A set_input_transition at the pin would not do:
# OpenSTA then adds the whole wire's slew degradation to the ramp (26 ps on
# the bank's clock net, against 11 ps behind a BUFx2), and the clock to
# output came out up to 10 ps later than behind a driver of the same slew.
# The extra loads carry the table past the slews that the top's tree gives,
# as a reader extrapolates beyond the last point.
set ::early_clock_drivers {
  {BUFx24_ASAP7_75t_R 0} {BUFx6f_ASAP7_75t_R 0} {BUFx4f_ASAP7_75t_R 0}  {BUFx3_ASAP7_75t_R 0}
  {BUFx2_ASAP7_75t_R 0}  {BUFx2_ASAP7_75t_R 10} {BUFx2_ASAP7_75t_R 20}  {BUFx2_ASAP7_75t_R 40}
  {BUFx2_ASAP7_75t_R 100}
}

# A hold constraint also moves with the slew at its data pin, which the
# view does not tabulate, so it is the largest over these drivers
set ::early_data_drivers {{BUFx24_ASAP7_75t_R 0} {BUFx2_ASAP7_75t_R 10}}

# A load set after the parasitics are read is not timed until they are
# read again: on run 51's bank, set_load 1.09 on scan_out[2] after its SPEF
# kept the SDC's 10 fF at the port buffer (10.35 fF, arrival 344.82 ps at
# SS) until the SPEF was read again (1.44 fF, 322.59 ps). So every change
# of load below reads the parasitics again, by the command that the
# session gave in ::views_parasitics.
proc reload_parasitics {} {
  if {![info exists ::views_parasitics]} {
    utl::error FLW 979 "the session gave no command for its parasitics (::views_parasitics)"
  }
  uplevel #0 $::views_parasitics
}

# Puts one step of a ladder at the given ports
proc drive_ports {ports driver} {
  lassign $driver cell load
  set_driving_cell -lib_cell $cell -pin Y $ports
  set_load $load $ports
  reload_parasitics
}

# Timing groups of a late view: {pin related type tables}, where tables is
# {name index_1} for each table group
proc liberty_timing_groups {text} {
  set groups {}
  set pin    ""
  set depth  0
  set start  -1
  foreach line [split $text \n] {
    regexp {^\s*pin\("([^"]+)"\) \{$} $line -> pin
    if {[regexp {^\s*timing\(\) \{$} $line]} {
      set start   $depth
      set related ""
      set type    ""
      set tables  {}
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$start < 0} {
      continue
    }
    regexp {^\s*related_pin : "([^"]+)";} $line -> related
    regexp {^\s*timing_type : (\S+);} $line -> type
    if {[regexp {^\s*(\w+)\(\w+\) \{$} $line -> table]} {
      dict set tables $table {}
    }
    if {[regexp {^\s*index_1\("([^"]*)"\);} $line -> index]} {
      dict set tables $table [lmap value [split $index ,] {string trim $value}]
    }
    if {$depth == $start} {
      lappend groups [list $pin $related $type $tables]
      set start -1
    }
  }
  return $groups
}

# Capacitance of each pin of a timing view, in its library's unit
proc liberty_pin_capacitances {text} {
  set found {}
  set pin ""
  foreach line [split $text \n] {
    if {[regexp {^\s*pin\("([^"]+)"\) \{$} $line -> pin]} {
      continue
    }
    if {$pin ne "" && [regexp {^\s*capacitance : ([-0-9.eE]+);} $line -> value]} {
      dict set found $pin $value
      set pin ""
    }
  }
  return $found
}

# A reader adds an output pin's own capacitance to the load of its net, so
# the flat figure of a table's load point is timed with that much less at
# the port
proc set_table_load {load pins capacitances} {
  foreach pin $pins {
    set_load [expr {max(0.0, $load - [dict get $capacitances $pin])}] [get_ports $pin]
  }
  reload_parasitics
}

# Arrival of a clock edge at the pins that a clock port drives, in ps from
# the edge, as {early late}: the latest early arrival and the earliest late
# arrival over those pins. A driving cell's delay lies on the edges from the
# port, so these pins stand for the block's clock pin in its arcs.
proc clock_load_arrivals {port clock edge} {
  sta::worst_slack_cmd min
  set mark  [expr {$edge eq "rise" ? "^" : "v"}]
  set found {}
  set pins  [[sta::get_port_pin_error port $port] connected_pin_iterator]
  while {[$pins has_next]} {
    set load [$pins next]
    if {![$load is_leaf] || ![$load is_load]} {
      continue
    }
    foreach side {min max} {
      set time ""
      set paths [[lindex [$load vertices] 0] path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ (\S+) (\S) \(clock prop\)} [$path tag] -> name launch]
            && $name eq $clock && $launch eq $mark} {
          set arrival [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e12}]
          set time [expr {$time eq "" ? $arrival : ($side eq "min" ? min($time, $arrival) : max($time, $arrival))}]
        }
      }
      $paths finish
      if {$time eq ""} {
        utl::error FLW 991 "no $side arrival of clock $clock at [get_full_name $load]"
      }
      dict lappend found $side $time
    }
  }
  if {[dict size $found] == 0} {
    utl::error FLW 992 "clock port [get_full_name $port] drives no pin"
  }
  return [list [tcl::mathfunc::max {*}[dict get $found min]] [tcl::mathfunc::min {*}[dict get $found max]]]
}

# Earliest arrival at each output port and the port's early slew, in ps
# from the launching clock edge, as {port clock edge rf} -> {arrival slew}.
# Arrivals launched from an input delay or left by a filtered search are
# not clock to output.
proc early_output_arrivals {ports} {
  sta::worst_slack_cmd min
  set found {}
  foreach port $ports {
    set name   [get_full_name $port]
    set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
    foreach rf {rise fall} {
      set paths [$vertex path_iterator $rf min]
      while {[$paths has_next]} {
        set path [$paths next]
        set tag  [$path tag]
        if {![regexp {^\S+ \S+ [v^]min (\S+) ([v^]) } $tag -> clock mark]
            || [regexp {\(clock |\minput\M|\mFilter\M} $tag]} {
          continue
        }
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set time [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e12}]
        set key  [list $name $clock $edge $rf]
        if {![dict exists $found $key] || $time < [lindex [dict get $found $key] 0]} {
          dict set found $key [list $time [get_property $port slew_min_$rf]]
        }
      }
      $paths finish
    }
  }
  return $found
}

# Hold constraint of each input, as {port clock rf} -> ps: the latest hold
# requirement over the input's paths, less their delay from the first pin
# after the port. The edge from the port carries the boundary's driving
# cell, which the block's pin does not have, and the wire to that first
# pin is left out with it, which can only raise the constraint.
proc early_hold_requirements {ports} {
  set found {}
  foreach port $ports {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      foreach end [find_timing_paths -path_delay min -${rf}_from $port -group_path_count 1 -endpoint_path_count 1] {
        set points [get_property $end points]
        if {[llength $points] < 2} {
          utl::error FLW 980 "hold path from $name has [llength $points] points"
        }
        set clock [get_name [get_property $end endpoint_clock]]
        set need  [expr {([[lindex $points 1] arrival] - [$end slack]) * 1e12}]
        set key   [list $name $clock $rf]
        if {![dict exists $found $key] || $need > [dict get $found $key]} {
          dict set found $key $need
        }
      }
    }
  }
  return $found
}

# Earliest delay of each combinational arc {input output}, as {input
# output rf} -> {delay slew} in ps, from the first pin after the input to
# the output. The inputs must have an arrival and no hold exception.
proc early_combinational_delays {arcs} {
  set found {}
  foreach arc $arcs {
    lassign $arc input output
    foreach rf {rise fall} {
      set ends [find_timing_paths -path_delay min -from [get_ports $input] -${rf}_to [get_ports $output] \
                  -unconstrained -group_path_count 1 -endpoint_path_count 1]
      foreach end $ends {
        set points [get_property $end points]
        set delay  [expr {([$end data_arrival_time] - [[lindex $points 1] arrival]) * 1e12}]
        set key    [list $input $output $rf]
        if {![dict exists $found $key] || $delay < [lindex [dict get $found $key] 0]} {
          dict set found $key [list $delay [get_property [get_ports $output] slew_min_$rf]]
        }
      }
    }
  }
  return $found
}

proc liberty_list {values} {
  return [join [lmap value $values {format %.5f $value}] ", "]
}

# A reader loads an output with at least its pin's own capacitance, so
# table points below it are never read, and their figures were timed with
# no load outside (set_table_load). Interpolation between the last of them
# and the first point above the pin's capacitance would then read a delay
# later than that figure at the pin's own capacitance (by up to 1.92 ps on
# run 51's bank), so the points below are set where the line to the next
# point passes through that figure there.
proc reachable_delays {row loads own} {
  set k 0
  while {$k < [llength $loads] && [lindex $loads $k] < $own} {
    incr k
  }
  if {$k == 0 || $k == [llength $loads]} {
    return $row
  }
  set below [lindex $loads [expr {$k - 1}]]
  set above [lindex $loads $k]
  set share [expr {($own - $below) / ($above - $below)}]
  if {$share >= 1.0} {
    return $row
  }
  set at_own [lindex $row [expr {$k - 1}]]
  set value  [expr {($at_own - $share * [lindex $row $k]) / (1.0 - $share)}]
  return [concat [lrepeat $k $value] [lrange $row $k end]]
}

# An output's delay and transition are timed with each load lumped at the
# pin. The top's wire puts its resistance between the pin and most of its
# capacitance, so the pin's real slew lies below the lumped figure, and a
# gate behind the wire is read slower than it is, which is optimistic for
# hold: on run 51's top, u_bank1/rebuilding read 211 ps at the pin on the
# early view against 184 ps flat, and its hold 0.32 ps later than flat.
# Tables of the least slew of each row instead put dmp's effective load
# out of reach and read up to 17 ps later than flat. Every early output
# delay therefore carries a guard of 2 ps, about six times that error.
set ::early_output_guard 2.0

proc guarded_delays {row} {
  lmap value $row {expr {$value - $::early_output_guard}}
}

# Rewrites the late view as the early one from the measured figures
proc early_liberty_text {text library figures clock_slews input_capacitances} {
  set capacitances [liberty_pin_capacitances $text]
  set slews [lindex [dict values $clock_slews] 0]
  if {![regsub {^library \((\w+)\) \{\n} $text "library ($library) \{\n" text]} {
    utl::error FLW 981 "no library group in the late view"
  }
  set loads {}
  foreach group [liberty_timing_groups $text] {
    if {[string match *_edge [lindex $group 2]] && [dict size [lindex $group 3]] > 0} {
      set loads [lindex [dict values [lindex $group 3]] 0]
      break
    }
  }
  set templates [format "  lu_table_template(early_clock_load) {\n    variable_1 : input_net_transition;\n    variable_2 : total_output_net_capacitance;\n    index_1(\"%s\");\n    index_2(\"%s\");\n  }\n  lu_table_template(early_clock) {\n    variable_1 : related_pin_transition;\n    index_1(\"%s\");\n  }\n\n" \
                   [liberty_list $slews] [liberty_list $loads] [liberty_list $slews]]
  if {[regsub {\n(  cell \()} $text "\n$templates\\1" text] != 1} {
    utl::error FLW 982 "no cell group in the late view"
  }

  set out {}
  set pin ""
  set sized ""
  set lines [split $text \n]
  for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    if {[regexp {^\s*(pin|bus)\("([^"]+)"\) \{$} $line -> group name]} {
      set pin   $name
      set sized [expr {$group eq "pin" && [dict exists $input_capacitances $name] ? $name : ""}]
    }
    if {$sized ne "" && [regexp {^(\s*)capacitance : [-0-9.eE]+;$} $line -> indent]} {
      lappend out [format "%scapacitance : %.4f;" $indent [dict get $input_capacitances $sized]]
      set sized ""
      continue
    }
    if {![regexp {^(\s*)timing\(\) \{$} $line -> indent]} {
      lappend out $line
      continue
    }

    # One timing group: its attributes, then its tables
    set attributes {}
    set tables {}
    set loads {}
    set depth 0
    for {set j $i} {$j < [llength $lines]} {incr j} {
      set member [lindex $lines $j]
      incr depth [expr {[regexp -all {\{} $member] - [regexp -all {\}} $member]}]
      if {$depth == 1 && $j > $i && [regexp {^\s*\w+ : .*;$} $member]} {
        lappend attributes $member
      }
      if {$depth == 2 && [regexp {^\s*(\w+)\(\w+\) \{$} $member -> table]} {
        lappend tables $table
      }
      if {[regexp {^\s*index_1\("([^"]*)"\);} $member -> index]} {
        dict set loads $table [lmap value [split $index ,] {string trim $value}]
      }
      if {$depth == 0} {
        break
      }
    }
    set group [lrange $lines $i $j]
    set i $j
    set related ""
    set type ""
    foreach attribute $attributes {
      regexp {related_pin : "([^"]+)";} $attribute -> related
      regexp {timing_type : (\S+);} $attribute -> type
    }

    set body {}
    switch -regexp -matchvar match -- $type {
      {^(min|max)_clock_tree_path$} - {^setup_(rising|falling)$} - {^recovery_(rising|falling)$} {
        lappend out {*}$group
        continue
      }
      {^(rising|falling)_edge$} {
        set edge  [expr {[lindex $match 1] eq "rising" ? "rise" : "fall"}]
        set slews [dict get $clock_slews $related]
        foreach table $tables {
          if {![regexp {^(cell|rise|fall)_(rise|fall|transition)$} $table -> first second]} {
            utl::error FLW 983 "table $table of $pin from $related has no early figure"
          }
          set rf     [expr {$first eq "cell" ? $second : $first}]
          set column [expr {$first eq "cell" ? 0 : 1}]
          set rows   {}
          foreach slew $slews {
            set row {}
            foreach load [dict get $loads $table] {
              set key [list delay $pin $related $edge $rf $slew $load]
              if {![dict exists $figures $key]} {
                utl::error FLW 984 "no early figure for $table of $pin from $related at $slew ps and $load fF"
              }
              lappend row [lindex [dict get $figures $key] $column]
            }
            if {$column == 0} {
              set row [guarded_delays [reachable_delays $row [dict get $loads $table] [dict get $capacitances $pin]]]
            }
            lappend rows "\"[liberty_list $row]\""
          }
          lappend body "$indent  $table\(early_clock_load) \{" \
                       "$indent    index_1(\"[liberty_list $slews]\");" \
                       "$indent    index_2(\"[liberty_list [dict get $loads $table]]\");" \
                       "$indent    values([join $rows ", "]);" \
                       "$indent  \}"
        }
      }
      {^hold_(rising|falling)$} {
        set edge  [expr {[lindex $match 1] eq "rising" ? "rise" : "fall"}]
        set slews [dict get $clock_slews $related]
        foreach table $tables {
          if {![regexp {^(rise|fall)_constraint$} $table -> rf]} {
            utl::error FLW 985 "table $table of $pin from $related has no early figure"
          }
          set row {}
          foreach slew $slews {
            set key [list hold $pin $related $edge $rf $slew]
            if {![dict exists $figures $key]} {
              utl::error FLW 986 "no hold figure for $pin $rf from $related at $slew ps"
            }
            lappend row [dict get $figures $key]
          }
          lappend body "$indent  $table\(early_clock) \{" \
                       "$indent    index_1(\"[liberty_list $slews]\");" \
                       "$indent    values(\"[liberty_list $row]\");" \
                       "$indent  \}"
        }
      }
      {^combinational$} {
        foreach table $tables {
          if {![regexp {^(cell|rise|fall)_(rise|fall|transition)$} $table -> first second]} {
            utl::error FLW 987 "table $table of $pin from $related has no early figure"
          }
          set rf     [expr {$first eq "cell" ? $second : $first}]
          set column [expr {$first eq "cell" ? 0 : 1}]
          set row    {}
          foreach load [dict get $loads $table] {
            set key [list combinational $pin $related $rf $load]
            if {![dict exists $figures $key]} {
              utl::error FLW 988 "no early figure for $table of $pin from $related at $load fF"
            }
            lappend row [lindex [dict get $figures $key] $column]
          }
          if {$column == 0} {
            set row [guarded_delays $row]
          }
          set template [lindex [regexp -inline {\((\w+)\)} [lsearch -inline -regexp $group "^\\s*$table\\("]] 1]
          lappend body "$indent  $table\($template) \{" \
                       "$indent    index_1(\"[liberty_list [dict get $loads $table]]\");" \
                       "$indent    values(\"[liberty_list $row]\");" \
                       "$indent  \}"
        }
      }
      default {
        utl::error FLW 989 "timing type '$type' of $pin from $related has no early figure"
      }
    }
    lappend out "${indent}timing() \{" {*}$attributes {*}$body "$indent\}"
  }
  return [join $out \n]
}

# Writes the early view of the late view written in this session, and the
# flat figures it was made from, which its read-back compares it with. The
# clock to output and combinational arcs are timed without derates, as the
# reader derates them. A reader does not derate a constraint, so the hold
# constraints are timed under the block's own constraints, derates
# included, read again from sdc, without the hold uncertainty, which the
# reader adds.
proc write_early_view {late early library sdc figures_file} {
  set handle [open $late]
  set text   [read $handle]
  close $handle

  # Ports with an arc, and the loads of their tables
  set outputs {}
  set inputs  {}
  set clocks  {}
  set loads   {}
  set path_loads {}
  set combinational {}
  foreach group [liberty_timing_groups $text] {
    lassign $group pin related type tables
    switch -regexp -- $type {
      {^(rising|falling)_edge$} {
        lappend clocks $related
        dict for {table index} $tables {
          foreach load $index {
            dict set outputs $pin $load 1
            dict set loads $load $pin 1
          }
        }
      }
      {^hold_(rising|falling)$} {
        lappend clocks $related
        lappend inputs $pin
      }
      {^combinational$} {
        lappend combinational [list $related $pin]
        dict for {table index} $tables {
          foreach load $index {
            dict set outputs $pin $load 1
            dict set path_loads $load 1
          }
        }
      }
    }
  }
  set clock_ports [get_ports [lsort -unique $clocks]]
  puts [format "early view: %d outputs, %d inputs with a hold arc, %d combinational arcs, %d loads, clock pins %s" \
          [dict size $outputs] [llength [lsort -unique $inputs]] [llength $combinational] [dict size $loads] \
          [lsort -unique $clocks]]

  # Figures are kept by the clock's pin, which the arcs name
  set clock_pins {}
  foreach clock [all_clocks] {
    set sources [get_property $clock sources]
    if {[llength $sources] != 1} {
      utl::error FLW 990 "clock [get_name $clock] has [llength $sources] source pins"
    }
    dict set clock_pins [get_name $clock] [get_full_name [lindex $sources 0]]
  }

  # Input pin capacitances of the early view. A reader loads the net at a
  # pin with them, and write_timing_model gives the largest, with wire, so
  # the driver outside came out slower on the view than in flat timing and
  # hold across the pin optimistic. A data pin gets none, and a clock pin
  # its net's least capacitance, which its clock to output was timed with.
  set input_capacitances {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    set capacitance 0.0
    if {$name in $clocks} {
      set pins [[sta::get_port_pin_error port $port] connected_pin_iterator]
      while {[$pins has_next]} {
        set other [$pins next]
        if {[$other is_leaf]} {
          set capacitance [sta::capacitance_sta_ui [[$other net] capacitance [sta::cmd_scene] min]]
          break
        }
      }
      $pins finish
    }
    dict set input_capacitances $name $capacitance
  }

  # Wire from each clock port to its loads, timed from an ideal source under
  # the block's constraints. Its Elmore delay is no less than the wire's
  # share behind a driver, so the hold constraints count it inside the block.
  read_sdc $sdc
  reload_parasitics
  set_propagated_clock [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]
  set wires {}
  dict for {clock port} $clock_pins {
    if {$port in $clocks} {
      dict set wires $clock [lindex [clock_load_arrivals [get_ports $port] $clock rise] 1]
    }
  }

  # Table points: the slew at each clock pin behind each driver, rising,
  # in rising order, a point within 0.5 ps of the last one left out
  set drivers {}
  foreach driver $::early_clock_drivers {
    drive_ports $clock_ports $driver
    foreach port $clock_ports {
      dict set drivers $driver [get_full_name $port] [get_property $port slew_min_rise]
    }
  }
  set slews {}
  set figures {}
  foreach port [lsort -unique $clocks] {
    set last -1
    foreach pair [lsort -real -index 1 [lmap driver [dict keys $drivers] {list $driver [dict get $drivers $driver $port]}]] {
      lassign $pair driver slew
      if {$slew > $last + 0.5} {
        dict set slews $port $driver [format %.2f $slew]
        set last $slew
      }
    }
  }

  # Hold constraints from the late arrival at the clock pin's loads
  set data_ports [get_ports [lsort -unique $inputs]]
  foreach driver $::early_clock_drivers {
    drive_ports $clock_ports $driver
    set references {}
    foreach data_driver $::early_data_drivers {
      drive_ports $data_ports $data_driver
      dict for {key need} [early_hold_requirements $data_ports] {
        lassign $key pin clock rf
        set port [dict get $clock_pins $clock]
        if {![dict exists $slews $port $driver]} {
          continue
        }
        if {![dict exists $references $clock]} {
          dict set references $clock [clock_load_arrivals [get_ports $port] $clock rise]
        }
        set need [expr {$need - [lindex [dict get $references $clock] 1] + [dict get $wires $clock]}]
        set key  [list hold $pin $port rise $rf [dict get $slews $port $driver]]
        if {![dict exists $figures $key] || $need > [dict get $figures $key]} {
          dict set figures $key $need
        }
      }
    }
  }

  # Clock to output from the early arrival at the clock pin's loads, which
  # leaves the wire to them out of the delay
  set_timing_derate -early 1.0
  set_timing_derate -late  1.0
  set capacitances [liberty_pin_capacitances $text]
  foreach driver $::early_clock_drivers {
    drive_ports $clock_ports $driver
    dict for {load pins} $loads {
      set_table_load $load [dict keys $pins] $capacitances
      set references {}
      dict for {key value} [early_output_arrivals [get_ports [dict keys $pins]]] {
        lassign $key pin clock edge rf
        set port [dict get $clock_pins $clock]
        if {![dict exists $slews $port $driver]} {
          continue
        }
        if {![dict exists $references $clock $edge]} {
          dict set references $clock $edge [clock_load_arrivals [get_ports $port] $clock $edge]
        }
        set time [expr {[lindex $value 0] - [lindex [dict get $references $clock $edge] 0]}]
        dict set figures [list delay $pin $port $edge $rf [dict get $slews $port $driver] $load] \
          [list $time [lindex $value 1]]
      }
    }
  }

  # Combinational arcs, whose inputs get an arrival and lose their hold
  # exceptions for the search
  if {[llength $combinational] > 0} {
    set clock [lindex [all_clocks] 0]
    foreach input [lsort -unique [lmap arc $combinational {lindex $arc 0}]] {
      set_input_delay 0 -clock $clock -add_delay [get_ports $input]
      unset_path_exceptions -hold -from [get_ports $input]
    }
    foreach load [dict keys $path_loads] {
      set_table_load $load [lsort -unique [lmap arc $combinational {lindex $arc 1}]] $capacitances
      dict for {key value} [early_combinational_delays $combinational] {
        lassign $key input output rf
        dict set figures [list combinational $output $input $rf $load] $value
      }
    }
  }

  # Flat figures, then the view
  set handle [open $figures_file w]
  dict for {key value} $figures {
    puts $handle [join [concat $key [lmap number $value {format %.5f $number}]] \t]
  }
  puts $handle "end\tcomplete"
  close $handle
  set handle [open $early w]
  set clock_slews {}
  dict for {port points} $slews {
    dict set clock_slews $port [dict values $points]
  }
  puts -nonewline $handle [early_liberty_text $text $library $figures $clock_slews $input_capacitances]
  close $handle
}

# A netlist ${design}_wrapper that ties each signal pin of a timing view's
# cell to a port of the same name, each bus in its own bit order
proc liberty_wrapper {cell design file} {
  set declarations {}
  set names {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} {
      continue
    }
    set name  [get_name $port]
    set range ""
    if {[$port is_bus]} {
      set bits [$port member_iterator]
      set indices {}
      while {[$bits has_next]} {
        regexp {\[(\d+)\]$} [get_name [$bits next]] -> index
        lappend indices $index
      }
      $bits finish
      set range "\[[lindex $indices 0]:[lindex $indices end]\] "
    }
    lappend declarations "  [sta::liberty_port_direction $port] $range$name;"
    lappend names $name
  }
  $ports finish
  set handle [open $file w]
  puts $handle "module ${design}_wrapper ([join $names {, }]);"
  puts $handle [join $declarations \n]
  puts $handle "  $design u_block ([join [lmap name $names {format {.%s(%s)} $name $name}] {, }]);"
  puts $handle "endmodule"
  close $handle
}

# ============================================================================
# Setup constraints against the data pin's slew
# ============================================================================
# write_timing_model gives each input one setup constraint, timed behind
# the SDC's driving cell, and no derate. Behind the top's wires 2,777 of
# run 52's 2,784 bank data pins saw more than 40 ps of slew and 707 more
# than 150 ps, and the bank's first cells, hold buffers among them, are
# slower there: flat timing read setup up to 90 ps worse than the views
# (86 ps at u_bank7/ins_desc[13], 238 ps at the pin), and the closing rounds, which
# repair on the views, left those paths failing. The late view's setup
# constraints are therefore tabulated against the data pin's transition,
# with the pin driven by each step of late_data_drivers, under the block's
# own derates, which a reader does not put on a constraint.

# BUFx2 behind the SDC's own driver with no extra load, then extra loads
# that give about 25 to 750 ps at a bank pin, closest where the top's pins
# lie, since a reader interpolates between the points
set ::late_data_drivers {
  {BUFx24_ASAP7_75t_R 0} {BUFx2_ASAP7_75t_R 0}  {BUFx2_ASAP7_75t_R 2}  {BUFx2_ASAP7_75t_R 5}
  {BUFx2_ASAP7_75t_R 10} {BUFx2_ASAP7_75t_R 15} {BUFx2_ASAP7_75t_R 20} {BUFx2_ASAP7_75t_R 30}
  {BUFx2_ASAP7_75t_R 40} {BUFx2_ASAP7_75t_R 60} {BUFx2_ASAP7_75t_R 100}
}

# Latest arrival that each input may have at the first pin after the port,
# in ps, and the port's slew, as {port clock rf} -> {need slew}
proc setup_needs {ports} {
  set found {}
  foreach port $ports {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      foreach end [find_timing_paths -path_delay max -${rf}_from $port -group_path_count 1 -endpoint_path_count 1] {
        set points [get_property $end points]
        if {[llength $points] < 2} {
          utl::error FLW 966 "setup path from $name has [llength $points] points"
        }
        set clock [get_name [get_property $end endpoint_clock]]
        set need  [expr {([[lindex $points 1] arrival] + [$end slack]) * 1e12}]
        set key   [list $name $clock $rf]
        if {![dict exists $found $key] || $need < [lindex [dict get $found $key] 0]} {
          dict set found $key [list $need [get_property $port slew_max_$rf]]
        }
      }
    }
  }
  return $found
}

# Rewrites the setup groups of the late view written in this session. Each
# table point is the written constraint plus the setup lost behind that
# step's slew and the block's derates, against the SDC's driving cell with
# none, which the written constraint was timed with.
proc tabulate_setup {liberty sdc} {
  set handle [open $liberty]
  set text   [read $handle]
  close $handle

  set inputs {}
  foreach group [liberty_timing_groups $text] {
    lassign $group pin related type
    if {[regexp {^setup_(rising|falling)$} $type]} {
      dict set inputs $pin $related
    }
  }
  if {[dict size $inputs] == 0} {
    utl::error FLW 967 "no setup constraint in $liberty"
  }
  set ports [get_ports [dict keys $inputs]]
  set written [setup_needs $ports]

  read_sdc $sdc
  reload_parasitics
  set_propagated_clock [all_clocks]
  set steps {}
  foreach driver $::late_data_drivers {
    drive_ports $ports $driver
    lappend steps [setup_needs $ports]
  }

  # Points by rising slew, one within 0.5 ps of the last left out
  set tables {}
  dict for {key base} $written {
    lassign $key pin clock rf
    set points {}
    foreach step $steps {
      if {[dict exists $step $key]} {
        lassign [dict get $step $key] need slew
        lappend points [list $slew [expr {[lindex $base 0] - $need}]]
      }
    }
    set last -1
    foreach point [lsort -real -index 0 $points] {
      if {[lindex $point 0] > $last + 0.5} {
        dict lappend tables [list $pin $rf] $point
        set last [lindex $point 0]
      }
    }
  }

  # The scalar groups become tables; a pin without a timed path keeps its
  # scalar
  set template [format "  lu_table_template(late_setup_data) {\n    variable_1 : constrained_pin_transition;\n    index_1(\"%s\");\n  }\n\n" \
                  [liberty_list [lmap point [lindex [dict values $tables] 0] {lindex $point 0}]]]
  if {[regsub {\n(  cell \()} $text "\n$template\\1" text] != 1} {
    utl::error FLW 968 "no cell group in $liberty"
  }
  set out     {}
  set pin     ""
  set type    ""
  set changed 0
  set largest {0.0 ""}
  set lines   [split $text \n]
  for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    regexp {^\s*pin\("([^"]+)"\) \{$} $line -> pin
    if {[regexp {^\s*timing\(\) \{$} $line]} {
      set type ""
    }
    regexp {^\s*timing_type : (\S+);} $line -> type
    if {[regexp {^setup_} $type] && [regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{$} $line -> indent rf]
        && [dict exists $tables [list $pin $rf]]
        && [regexp {^\s*values\("([-0-9.eE]+)"\);$} [lindex $lines [expr {$i + 1}]] -> scalar]
        && [regexp {^\s*\}$} [lindex $lines [expr {$i + 2}]]]} {
      set points [dict get $tables [list $pin $rf]]
      set values [lmap point $points {expr {$scalar + [lindex $point 1]}}]
      foreach point $points {
        if {[lindex $point 1] > [lindex $largest 0]} {
          set largest [list [lindex $point 1] "$pin $rf at [format %.1f [lindex $point 0]] ps"]
        }
      }
      lappend out "$indent${rf}_constraint(late_setup_data) \{" \
                  "$indent  index_1(\"[liberty_list [lmap point $points {lindex $point 0}]]\");" \
                  "$indent  values(\"[liberty_list $values]\");" \
                  "$indent\}"
      incr i 2
      incr changed
      continue
    }
    lappend out $line
  }
  if {$changed == 0} {
    utl::error FLW 969 "no scalar setup constraint of $liberty was tabulated"
  }
  set handle [open $liberty w]
  puts -nonewline $handle [join $out \n]
  close $handle
  puts [format "setup constraints tabulated by data slew: %d of %d inputs' tables, largest rise over the written %.1f ps (%s)" \
          $changed [expr {2 * [dict size $inputs]}] {*}$largest]
}
