# ============================================================================
# grt_probe.tcl : trial global route of a placed top
# ============================================================================

# Reads a database with its tree built, routes it globally with the layer
# adjustments given, and writes the congestion report for congestion_rows.py.
# Nothing is written back. The route is allowed to end in congestion, so
# that a trial always reports its overflow.
#   UMQ_ODB          database (4_cts.odb)
#   UMQ_OUT          folder for the report and log
#   UMQ_ADJUST       layer adjustments, "M2 0.5 M3 0.25 ...", default 0.25 on M2 to M7
#   UMQ_ITERATIONS   congestion iterations, default 30
#   UMQ_GRT_ARGS     further global_route flags (-use_cugr, say)

read_db $::env(UMQ_ODB)

set out $::env(UMQ_OUT)
file mkdir $out

# Layers and adjustments
set_routing_layers -signal M2-M7 -clock M2-M7
set adjustments [expr {[info exists ::env(UMQ_ADJUST)] ? $::env(UMQ_ADJUST) : ""}]
if {$adjustments eq ""} {
  set_global_routing_layer_adjustment M2-M7 0.25
} else {
  foreach {layer value} $adjustments {
    set_global_routing_layer_adjustment $layer $value
  }
}

set iterations [expr {[info exists ::env(UMQ_ITERATIONS)] ? $::env(UMQ_ITERATIONS) : 30}]
set extra      [expr {[info exists ::env(UMQ_GRT_ARGS)] ? $::env(UMQ_GRT_ARGS) : ""}]

pin_access
global_route -congestion_iterations $iterations -allow_congestion -verbose \
  -congestion_report_file $out/congestion.rpt {*}$extra
puts "GRT_PROBE done: adjustments {$adjustments} iterations $iterations args {$extra}"
