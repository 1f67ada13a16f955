# Timing repair on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_balanced.odb 5_1_grt.sdc
set block [ord::get_db_block]
source $::env(PCR_ECO_DIR)/clock_groups.tcl

# Extract the balanced block in a session of its own
# OpenROAD's extraction rewrites the wires of the database it runs on
# without their patches (r3 lost 131,672 M2 end caps of V1), so the session
# that writes the repaired database never extracts. A Vt swap leaves every
# wire as it is, so this one extraction serves before and after the swaps.
# The platform's rules hold one corner, so both corners read the same SPEF
# and differ by their Liberty only.
set spef $::env(RESULTS_DIR)/5_2_balanced.spef
exec env ECO_EXTRACT_ODB=$::env(RESULTS_DIR)/5_2_balanced.odb ECO_EXTRACT_SPEF=$spef \
  openroad -exit -no_init -threads $::env(NUM_CORES) $::env(PCR_ECO_DIR)/extract_spef.tcl \
  >& $::env(LOG_DIR)/5_2_eco_extract.log
set ::clock_tree_built 1
read_sdc $::env(PCR_SDC_FILE)
read_spef -corner slow $spef
read_spef -corner fast $spef

# Each group's prediction by the routed balance beside its figure now
# The balance decided its pads on these figures, so they must agree within
# CLOCK_ROUTED_AGREEMENT ps in every group, padded or not.
set groups [cg_groups $block]
set final [cg_means $groups]
set predicted [dict create]
set channel [open $::env(RESULTS_DIR)/5_2_balanced.txt]
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign [split $line] name sinks extracted target pads added prediction
  dict set predicted $name [list $sinks $extracted $target $pads $added $prediction]
}
close $channel
# The tree step's last figure of each group, where the tree stage wrote it
set tree [dict create]
if {[file exists $::env(RESULTS_DIR)/4_1_balance.txt]} {
  set channel [open $::env(RESULTS_DIR)/4_1_balance.txt]
  foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    dict set tree [lindex [split $line] 0] [lindex [split $line] 4]
  }
  close $channel
}
set agreement $::env(CLOCK_ROUTED_AGREEMENT)
set worst 0.0
set worst_name ""
set misses 0
set tree_errors {}
puts "repair_routed: group, sinks, tree step's figure, extracted before the pads, target, pads, predicted, final, final less predicted (ps, slow corner)"
dict for {head mean} $final {
  set name [cg_name $head]
  if {![dict exists $predicted $name]} {
    error "repair_routed: group $name has no prediction from the routed balance"
  }
  lassign [dict get $predicted $name] sinks extracted target pads added prediction
  set error [expr {$mean - $prediction}]
  set tree_figure [expr {[dict exists $tree $name] ? [format %7.1f [dict get $tree $name]] : "      -"}]
  if {[dict exists $tree $name]} {
    lappend tree_errors [expr {$extracted - [dict get $tree $name]}]
  }
  puts [format "repair_routed: %-64s %4d %s %7.1f %7.1f %d %7.1f %7.1f %+6.1f" $name $sinks $tree_figure $extracted $target $pads $prediction $mean $error]
  if {abs($error) > abs($worst)} {
    set worst $error
    set worst_name $name
  }
  if {abs($error) > $agreement} {
    incr misses
  }
}
if {[dict size $predicted] != [dict size $final]} {
  error "repair_routed: [dict size $predicted] groups predicted, [dict size $final] found"
}
puts [format "repair_routed: balance against extraction: largest difference %+.1f ps (%s), %d of %d groups beyond %.1f ps" \
  $worst $worst_name $misses [dict size $final] $agreement]
if {[llength $tree_errors]} {
  set sorted [lsort -real $tree_errors]
  set median [lindex $sorted [expr {[llength $sorted] / 2}]]
  set spread [lmap value $sorted {expr {abs($value - $median)}}]
  puts [format "repair_routed: tree step against the routed start's extraction: %d groups, from %+.1f to %+.1f ps, median %+.1f, largest distance from the median %.1f" \
    [llength $sorted] [lindex $sorted 0] [lindex $sorted end] $median [tcl::mathfunc::max {*}$spread]]
}
if {$misses > 0} {
  error "repair_routed: $misses groups differ from the routed balance's prediction by more than $agreement ps"
}
dict for {port figures} [cg_port_skew [cg_port_registers]] {
  lassign $figures count mean skew pin
  puts [format "repair_routed: balanced, %s, %d port registers, mean %.1f ps, skew %.1f ps at %s" \
    $port $count $mean $skew $pin]
}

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
