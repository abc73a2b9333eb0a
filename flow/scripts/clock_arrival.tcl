# ============================================================================
# clock_arrival.tcl : propagated clk arrival at pins
# ============================================================================

# Rising clk arrival at a pin in ps, midway between early and late, at one
# scene (any scene when empty); empty where no propagated clk reaches it
proc clock_arrival {pin_name scene} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    return ""
  }

  # Asking for the worst arrival brings the timer's arrivals up to date
  get_property $pin arrival_max_rise
  set times {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ clk \^ \(clock prop\)} [$path tag] -> path_scene]
          && ($scene eq "" || $path_scene eq $scene)} {
        dict lappend times $side [$path arrival]
      }
    }
    $paths finish
  }
  if {![dict exists $times min] || ![dict exists $times max]} {
    return ""
  }
  set early [tcl::mathfunc::min {*}[dict get $times min]]
  set late  [tcl::mathfunc::max {*}[dict get $times max]]
  return [expr {($early + $late) / 2 * 1e12}]
}

# Mean clock arrival over a list of pins, in ps
proc mean_arrival {pins scene} {
  set sum 0.0
  foreach pin $pins {
    set arrival [clock_arrival $pin $scene]
    if {$arrival eq ""} {
      utl::error FLW 881 "no propagated clk arrival at $pin"
    }
    set sum [expr {$sum + $arrival}]
  }
  return [expr {$sum / [llength $pins]}]
}
