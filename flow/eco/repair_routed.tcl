# Timing repair on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set block [ord::get_db_block]

# Keep the routed start for comparison
orfs_write_db $::env(RESULTS_DIR)/5_2_route_pre_eco.odb

# Extract the routed start in a session of its own
# OpenROAD's extraction rewrites the wires of the database it runs on
# without their patches (r3 lost 131,672 M2 end caps of V1), so the session
# that writes the repaired database never extracts. A Vt swap leaves every
# wire as it is, so this one extraction serves before and after the swaps.
# The platform's rules hold one corner, so both corners read the same SPEF
# and differ by their Liberty only.
set spef $::env(RESULTS_DIR)/5_2_route_pre_eco.spef
exec env ECO_EXTRACT_ODB=$::env(RESULTS_DIR)/5_2_route_pre_eco.odb ECO_EXTRACT_SPEF=$spef \
  openroad -exit -no_init -threads $::env(NUM_CORES) $::env(PCR_ECO_DIR)/extract_spef.tcl \
  >& $::env(LOG_DIR)/5_2_eco_extract.log
set ::clock_tree_built 1
read_sdc $::env(PCR_SDC_FILE)
read_spef -corner slow $spef
read_spef -corner fast $spef

proc report_routed {stem} {
  puts "repair_routed: $stem"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}
report_routed "before repair"

# Repair setup, then hold, by threshold swaps
# A swap between Vt flavours keeps a cell's outline and pins, so every wire
# stays as routed. Hold buffers with a reroute of their nets were tried on
# r2's routed database twice: detailed routing then restarted across the
# design (2.76 and 1.35 million markers), so no cell is added here.
source $::env(PCR_ECO_DIR)/vt_swap.tcl
puts "repair_routed: [vt_swap_setup $::env(ECO_SETUP_MARGIN) 8 500] cells swapped to a faster Vt"
puts "repair_routed: [vt_swap_hold $::env(ECO_HOLD_MARGIN) $::env(ECO_HOLD_SETUP_GUARD) 8 2000] cells swapped to a slower Vt"

# Time the repaired block and keep it as the routed database
report_routed "after repair"
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
