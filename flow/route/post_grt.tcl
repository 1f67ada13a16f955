# Repair on global-route parasitics

# Reroute a step's changed nets after legalizing its new cells
proc reroute_changes {report} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/$report
  estimate_parasitics -global_routing
}

# Report where the routed estimate starts
estimate_parasitics -global_routing
puts "post_grt: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators -format end

# Balance the clock groups again on global-route parasitics (GRT_BALANCE)
# Routed clock nets take longer ways than the placement estimate assumes: on
# r3 the sinks spread 117 ps on global-route parasitics against 31 ps after
# the tree. On r4 this step brought the group means within 54 ps, but the
# next parasitics estimate stopped with EST-0104, so it is off by default.
if {$::env(GRT_BALANCE)} {
  set ::env(CLOCK_BALANCE_PARASITICS) global_routing
  source [file join [file dirname $::env(POST_GLOBAL_ROUTE_TCL)] .. cts balance_tree.tcl]
  estimate_parasitics -global_routing
}

# Fix slew and capacitance on the routed lengths
# r3 kept 10% of margin here and still signed off 34 pins at 329 ps against
# Liberty's 320 ps at FF, on nets of 50 to 104 loads, so the margin is 20%.
repair_design -slew_margin 20 -cap_margin 10 -verbose
reroute_changes congestion_post_grt_design.rpt

# Repair setup with the margin that extraction took from r2
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns 100 -verbose
reroute_changes congestion_post_grt_setup.rpt

# Repair hold at both corners, unless the tree left too many misses for it
# Hold repair here fixed about one endpoint a second on r2, so above the cap
# it is left to the routed repair, and the count points at the tree. On r3
# the first thousand iterations took hold TNS from -7.2 to -1.0 ns in ten
# minutes, and the next 1,800 an hour without changing it, so the iterations
# are capped.
set hold_misses [llength [find_timing_paths -path_delay min -slack_max 0 \
  -group_path_count [expr {$::env(GRT_HOLD_CAP) + 1}] -endpoint_path_count 1]]
puts "post_grt: $hold_misses hold endpoints below zero (counted up to [expr {$::env(GRT_HOLD_CAP) + 1}])"
if {$hold_misses > $::env(GRT_HOLD_CAP)} {
  puts "post_grt: WARNING more than $::env(GRT_HOLD_CAP) hold misses, hold repair left to make eco"
} else {
  repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -max_iterations $::env(GRT_HOLD_ITERATIONS) -verbose
  reroute_changes congestion_post_grt_hold.rpt
}

puts "post_grt: after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators -format end
