# Timing repair on the built tree

# Split widely spread nets and pad the early groups of sinks
source [file join [file dirname $::env(POST_CTS_TCL)] balance_tree.tcl]

# Stitch the core_clk chains again in clock-tree order
if {[info exists ::env(SCAN_RESTITCH)] && $::env(SCAN_RESTITCH)} {
  source [file join [file dirname $::env(POST_CTS_TCL)] scan_restitch.tcl]
}

# Read the constraints again, so that port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(PCR_SDC_FILE)
source $::env(PCR_FANOUT_TCL)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
puts "post_cts: [sta::max_fanout_violation_count] nets above the fanout limit"

# Repair setup and hold at both corners
repair_timing_helper

# Legalise the repair buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
