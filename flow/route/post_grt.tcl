# Repair on global-route parasitics

# Reroute a step's changed nets after legalizing its new cells
proc reroute_changes {report} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/$report
  estimate_parasitics -global_routing
}

# Write each signal net whose worst load slew on the routed estimate is at
# least a fraction of Liberty's limit, for comparison with extraction
proc write_slew_nets {file fraction} {
  set floor [expr {$fraction * 320.0}]
  set out [open $file w]
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver ""
    set worst 0.0
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[[$iterm getInst] getMaster] getName]
      } elseif {[$iterm isInputSignal]} {
        incr loads
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin ne ""} {
          set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
      }
    }
    if {$driver ne "" && $worst >= $floor} {
      puts $out [format "%s %d %s %.4f" [$net getName] $loads $driver [expr {$worst / 1000.0}]]
      incr count
    }
  }
  close $out
  puts "post_grt: $count nets at or above [format %.0f $floor] ps of load slew written to [file tail $file]"
}

# Report where the routed estimate starts
source $::env(PCR_FANOUT_TCL)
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
# Against r6's extraction, the global-route estimate read the load slew low
# by up to 24% at FF on nets of up to 47 loads, and by 35 to 47% on its one
# net of 99 loads (runs/r7_release.rst). Nets now keep to 32 loads,
# and a 25% margin brings a 24% underestimate to 93% of the limit.
repair_design -slew_margin 25 -cap_margin 10 -verbose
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
puts "post_grt: [sta::max_fanout_violation_count] nets above the fanout limit"
write_slew_nets $::env(REPORTS_DIR)/5_1_grt_slew_nets.txt 0.8
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators -format end
