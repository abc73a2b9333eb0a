# ============================================================================
# top_grt_pre.tcl : repair margin and hold cells at global route
# ============================================================================

# The bank lost 22 ps of setup from global to detailed route before its
# repair at global route had a margin, so the top's has one too
set ::env(SETUP_SLACK_MARGIN) 15

source [file join [file dirname [info script]] hold_cells.tcl]
free_hold_delay_cells

# Layer adjustments in place of the platform's 0.25 on every layer, as
# layer and value pairs in TOP_GRT_LAYER_ADJUST
if {[info exists ::env(TOP_GRT_LAYER_ADJUST)] && $::env(TOP_GRT_LAYER_ADJUST) ne ""} {
  foreach {layer adjustment} $::env(TOP_GRT_LAYER_ADJUST) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  puts "Global route layer adjustments: $::env(TOP_GRT_LAYER_ADJUST)"
}
