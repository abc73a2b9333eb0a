# ============================================================================
# top_trunk_rule.tcl : trunk rule at default width on a routed-global top
# ============================================================================

# The clock trunk's nets take a rule of double spacing at the default width
# in place of double width, on a database after global route, so that its
# detailed route can run again without a new clock tree.
read_db $::env(UMQ_ODB)
set block [ord::get_db_block]

create_ndr -name clock_trunk_spaced -spacing {*2}
set moved 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    assign_ndr -ndr clock_trunk_spaced -net [$net getName]
    incr moved
  }
}
if {$moved == 0} {
  utl::error FLW 940 "no net carries the rule clock_trunk"
}
puts "Trunk nets given double spacing at the default width: $moved"
write_db $::env(UMQ_OUT_ODB)
