# ============================================================================
# views_min_check.tcl : early timing view read back against flat figures
# ============================================================================

# Run in sta. The early view is timed under a wrapper at every point of its
# tables, against the flat figures that its writer's session measured.
set folder  $::env(VIEWS_CHECK_DIR)
set design  $::env(VIEWS_CHECK_DESIGN)
set corner  $::env(VIEWS_CHECK_CORNER)
set late    [file join $folder ${design}_$corner.lib]
set early   [file join $folder ${design}_${corner}_min.lib]
set figures $::env(VIEWS_CHECK_FIGURES)
set work    $::env(VIEWS_CHECK_WORK)
file mkdir $work
sta::set_thread_count 1

source [file join [file dirname [info script]] views_common.tcl]

proc shown {margin} {
  return [expr {abs($margin) < 0.0005 ? 0.0 : $margin}]
}

proc give_up {message} {
  puts "FAIL early_view $message"
  puts "EARLY VIEW CHECK FAIL: [expr {$::failures + 1}]"
  exit 1
}

foreach file [list $late $early $figures] {
  if {![file isfile $file] || [file size $file] == 0} {
    give_up "$file is missing or empty"
  }
}

# ----------------------------------------------------------------------------
# Flat figures
# ----------------------------------------------------------------------------
set delays {}
set holds  {}
set paths  {}
set complete 0
set handle [open $figures]
set number 0
foreach line [split [read $handle] \n] {
  incr number
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    delay {
      if {[llength $fields] != 9} {
        give_up "$figures line $number does not parse: $line"
      }
      lassign $fields kind pin clock edge rf slew load arrival transition
      dict set delays [list $pin $clock $edge $rf $slew $load] $arrival
    }
    hold {
      if {[llength $fields] != 7} {
        give_up "$figures line $number does not parse: $line"
      }
      lassign $fields kind pin clock edge rf slew need
      dict set holds [list $pin $clock $edge $rf $slew] $need
    }
    combinational {
      if {[llength $fields] != 7} {
        give_up "$figures line $number does not parse: $line"
      }
      lassign $fields kind pin related rf load delay transition
      dict set paths [list $pin $related $rf $load] $delay
    }
    end {
      set complete 1
    }
    "" {
    }
    default {
      give_up "$figures line $number does not parse: $line"
    }
  }
}
close $handle
if {!$complete} {
  give_up "$figures has no end line, so its writer did not finish"
}

# Every early arc must have figures
set handle [open $early]
set groups [liberty_timing_groups [read $handle]]
close $handle
set bare {}
foreach group $groups {
  lassign $group pin related type
  switch -regexp -- $type {
    {_edge$}         { set table $delays }
    {^hold_}         { set table $holds }
    {^combinational} { set table $paths }
    default          { continue }
  }
  set found 0
  foreach key [dict keys $table] {
    if {[lindex $key 0] eq $pin && [lindex $key 1] eq $related} {
      set found 1
      break
    }
  }
  if {!$found} {
    lappend bare "$pin/$type"
  }
}
report early_figures [expr {[llength $bare] == 0}] \
  "[dict size $delays] clock to output, [dict size $holds] hold and [dict size $paths] combinational points[expr {[llength $bare] ? ", arcs without figures: [lrange $bare 0 9]" : ""}]"

# ----------------------------------------------------------------------------
# Views under a wrapper
# ----------------------------------------------------------------------------
proc read_quietly {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set output [sta::redirect_string_end]
  if {$failed} {
    return "error: [lindex [split $message \n] 0]"
  }
  set warnings [regexp -all -line {^Warning} $output]
  return [expr {$warnings ? "$warnings warnings: [lindex [split [string trim $output] \n] 0]" : ""}]
}

set problem [read_quietly [list read_liberty -max $late]]
report early_late_read [expr {$problem eq ""}] "[file tail $late] $problem"
set problem [read_quietly [list read_liberty -min $early]]
report early_min_read [expr {$problem eq ""}] "[file tail $early] $problem"
set cell [get_lib_cells -quiet ${design}_${corner}_min/$design]
if {[llength $cell] != 1} {
  give_up "no cell $design in library ${design}_${corner}_min"
}

set wrapper [file join $work ${design}_${corner}_wrapper.v]
liberty_wrapper $cell $design $wrapper
read_verilog $wrapper
link_design ${design}_wrapper

# ----------------------------------------------------------------------------
# Boundary
# ----------------------------------------------------------------------------
# Clocks on the ports the arcs name, propagated so that the port's
# transition reaches the block's clock pin. No derate and no uncertainty:
# the figures are the block's own.
set clock_ports [lsort -unique [concat [lmap key [dict keys $delays] {lindex $key 1}] \
                                      [lmap key [dict keys $holds] {lindex $key 1}]]]
foreach name $clock_ports {
  create_clock -name $name -period 1000 [get_ports $name]
}
set_propagated_clock [all_clocks]
set outputs [all_outputs]
foreach name $clock_ports {
  set_input_delay  0 -clock $name [all_inputs -no_clocks]
  set_output_delay 0 -clock $name -add_delay $outputs
}

# The reader adds each output pin's own capacitance to the load of its net,
# so a table's load point is reached with that much less at the port
proc set_outputs_load {load} {
  foreach port [all_outputs] {
    set own [get_property [$::cell find_liberty_port [get_full_name $port]] capacitance]
    set_load [expr {max(0.0, $load - $own)}] $port
  }
}

# ----------------------------------------------------------------------------
# Clock to output at every table point
# ----------------------------------------------------------------------------
set later {}
set margin 1e9
set slews [lsort -unique -real [lmap key [dict keys $delays] {lindex $key 4}]]
set loads [lsort -unique -real [lmap key [dict keys $delays] {lindex $key 5}]]
foreach slew $slews {
  set_input_transition $slew [get_ports $clock_ports]
  foreach load $loads {
    set_outputs_load $load
    dict for {key flat} [dict filter $delays key [list * * * * $slew $load]] {
      lassign $key pin clock edge rf
      # An output that two clocks launch (the top's ahb_hrdata on clk and
      # hclk) has one arc from each; without -endpoint_path_count only the
      # earliest path to the port comes back, and the other clock's arc
      # reads as missing.
      set ends [find_timing_paths -path_delay min_$rf -to [get_ports $pin] -group_path_count 10 \
                  -endpoint_path_count 10]
      set read ""
      foreach end $ends {
        # A clock to output arc starts the path at the block's own pin
        if {[get_full_name [get_property $end startpoint]] ne "u_block/$pin"
            || [get_name [get_property $end startpoint_clock]] ne $clock} {
          continue
        }
        set time [expr {[$end data_arrival_time] * 1e12}]
        if {$read eq "" || $time < $read} {
          set read $time
        }
      }
      if {$read eq ""} {
        lappend later "$pin $rf at $slew ps and $load fF: no early arc"
        continue
      }
      set margin [expr {min($margin, $flat - $read)}]
      if {$read > $flat + 0.001} {
        lappend later [format "%s %s at %s ps and %s fF: %.3f ps, flat %.3f ps" $pin $rf $slew $load $read $flat]
      }
    }
  }
}
report early_clock_to_output [expr {[dict size $delays] > 0 && [llength $later] == 0}] \
  [format "%d of %d points no later than flat, least margin %.3f ps%s" \
     [expr {[dict size $delays] - [llength $later]}] [dict size $delays] [shown $margin] \
     [expr {[llength $later] ? ", first: [lrange $later 0 2]" : ""}]]

# ----------------------------------------------------------------------------
# Hold constraints at every table point
# ----------------------------------------------------------------------------
set_load 0 $outputs
set smaller {}
set margin 1e9
set slews [lsort -unique -real [lmap key [dict keys $holds] {lindex $key 4}]]
foreach slew $slews {
  set_input_transition $slew [get_ports $clock_ports]
  dict for {key flat} [dict filter $holds key [list * * * * $slew]] {
    lassign $key pin clock edge rf
    set read ""
    # As for the outputs: an input that registers of two clocks capture
    # has a constraint for each, and one path per endpoint shows only one
    foreach end [find_timing_paths -path_delay min -${rf}_from [get_ports $pin] -group_path_count 10 \
                   -endpoint_path_count 10] {
      if {[get_name [get_property $end endpoint_clock]] ne $clock} {
        continue
      }
      set points [get_property $end points]
      set need [expr {([[lindex $points end] arrival] - [$end slack]) * 1e12}]
      if {$read eq "" || $need > $read} {
        set read $need
      }
    }
    if {$read eq ""} {
      lappend smaller "$pin $rf at $slew ps: no early constraint"
      continue
    }
    set margin [expr {min($margin, $read - $flat)}]
    if {$read < $flat - 0.001} {
      lappend smaller [format "%s %s at %s ps: %.3f ps, flat %.3f ps" $pin $rf $slew $read $flat]
    }
  }
}
report early_hold [expr {[dict size $holds] > 0 && [llength $smaller] == 0}] \
  [format "%d of %d points no smaller than flat, least margin %.3f ps%s" \
     [expr {[dict size $holds] - [llength $smaller]}] [dict size $holds] [shown $margin] \
     [expr {[llength $smaller] ? ", first: [lrange $smaller 0 2]" : ""}]]

# ----------------------------------------------------------------------------
# Combinational arcs at every load
# ----------------------------------------------------------------------------
if {[dict size $paths] > 0} {
  set later {}
  set margin 1e9
  foreach load [lsort -unique -real [lmap key [dict keys $paths] {lindex $key 3}]] {
    set_outputs_load $load
    dict for {key flat} [dict filter $paths key [list * * * $load]] {
      lassign $key pin related rf
      set read ""
      foreach end [find_timing_paths -path_delay min -from [get_ports $related] -${rf}_to [get_ports $pin] \
                     -unconstrained -group_path_count 1] {
        set read [expr {[$end data_arrival_time] * 1e12}]
      }
      if {$read eq ""} {
        lappend later "$related to $pin $rf at $load fF: no early arc"
        continue
      }
      set margin [expr {min($margin, $flat - $read)}]
      if {$read > $flat + 0.001} {
        lappend later [format "%s to %s %s at %s fF: %.3f ps, flat %.3f ps" $related $pin $rf $load $read $flat]
      }
    }
  }
  report early_combinational [expr {[llength $later] == 0}] \
    [format "%d of %d points no later than flat, least margin %.3f ps%s" \
       [expr {[dict size $paths] - [llength $later]}] [dict size $paths] [shown $margin] \
       [expr {[llength $later] ? ", first: [lrange $later 0 2]" : ""}]]
}

if {$failures > 0} {
  puts "EARLY VIEW CHECK FAIL: $failures"
  exit 1
}
puts "EARLY VIEW CHECK PASS"
exit 0
