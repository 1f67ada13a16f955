# Timing repair on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set block [ord::get_db_block]

# Keep the routed start for comparison
orfs_write_db $::env(RESULTS_DIR)/5_2_route_pre_eco.odb

# Time the routed block on extracted parasitics at both corners
# The platform's extraction rules hold one corner, so both corners read the
# same parasitics and differ by their Liberty only.
proc time_routed {stem} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$stem.spef
  read_spef -corner slow $::env(RESULTS_DIR)/$stem.spef
  read_spef -corner fast $::env(RESULTS_DIR)/$stem.spef
  puts "repair_routed: $stem"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}
set ::clock_tree_built 1
read_sdc $::env(PCR_SDC_FILE)
define_process_corner -ext_model_index 0 X
time_routed 5_2_route_pre_eco

# Repair setup, then hold, by threshold swaps
# A swap between Vt flavours keeps a cell's outline and pins, so every wire
# stays as routed. Hold buffers with a reroute of their nets were tried on
# r2's routed database twice: detailed routing then restarted across the
# design (2.76 and 1.35 million markers), so no cell is added here.
source $::env(PCR_ECO_DIR)/vt_swap.tcl
puts "repair_routed: [vt_swap_setup $::env(ECO_SETUP_MARGIN) 8 500] cells swapped to a faster Vt"
puts "repair_routed: [vt_swap_hold $::env(ECO_HOLD_MARGIN) $::env(ECO_HOLD_SETUP_GUARD) 8 2000] cells swapped to a slower Vt"

# Time the repaired block and keep it as the routed database
time_routed 5_2_route_eco
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
