# Clock arrival balancing on the routed database

# The tree step pads early groups on the placement estimate plus an offset
# from a trial global route. On r10 that trial put the port registers' leaf
# (clkbuf_leaf_257_clk_regs) 86 ps later than the placement estimate, while
# the flow's extraction of the routed block puts it 4.5 ps earlier, so the
# group was never padded and the port-register skew at SS reached 52.5 ps
# (runs/r11_release.rst). This step balances again where the figures are
# final: on the flow's extraction of the routed block.
#
# Every group whose mean arrival at the slow corner is earlier than its
# target by more than CLOCK_ROUTED_TOLERANCE gets pads between its head's
# output and the head's loads, so that the head's input net and every other
# group stay as routed. The target is the mean arrival over all sinks of the
# clock, and for a memory gate the mean of the registers that read and write
# its memory, as in the tree step. A pad is added only while the group's
# launching registers keep ECO_SETUP_MARGIN of setup slack and its capturing
# pins ECO_HOLD_MARGIN of hold slack over the added delay.
#
# The added delay of each group is taken on placement parasitics as the
# difference with and without the pads; the prediction is the extracted
# arrival plus that difference. The pads are legalized with every other cell
# fixed, only the changed clock nets are routed (flow/metal_eco/route_nets.py,
# every other net held), and the router's checker must find nothing added
# around them. repair_routed.tcl extracts the result and prints each group's
# prediction beside its final figure.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set script_dir [file dirname [file normalize [info script]]]
source $script_dir/clock_groups.tcl
set start_odb $::env(RESULTS_DIR)/5_2_route_pre_eco.odb
set start_spef $::env(RESULTS_DIR)/5_2_route_pre_eco.spef
set out_odb $::env(RESULTS_DIR)/5_2_balanced.odb
set prediction_file $::env(RESULTS_DIR)/5_2_balanced.txt
set work_dir $::env(RESULTS_DIR)/balance_routed
file mkdir $work_dir
set tolerance $::env(CLOCK_ROUTED_TOLERANCE)
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set max_pads $::env(CLOCK_ROUTED_MAX_PADS)
set pad_master [[ord::get_db] findMaster $::env(CLOCK_PAD_CELL)]
set last_master [[ord::get_db] findMaster $::env(CLOCK_SPLIT_CELL)]
file delete $out_odb $prediction_file

proc balance_fail {message} {
  error "balance_routed: $message"
}

# Extract the routed start in a session of its own
# OpenROAD's extraction rewrites the wires of the database it runs on
# without their patches (repair_routed.tcl), so this session never extracts.
if {![file exists $start_odb]} {
  balance_fail "$start_odb is missing"
}
exec env ECO_EXTRACT_ODB=$start_odb ECO_EXTRACT_SPEF=$start_spef \
  openroad -exit -no_init -threads $::env(NUM_CORES) $script_dir/extract_spef.tcl \
  >& $::env(LOG_DIR)/5_2_balance_extract.log
set ::clock_tree_built 1
read_sdc $::env(PCR_SDC_FILE)
read_spef -corner slow $start_spef
read_spef -corner fast $start_spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Groups, their arrivals and targets on the extracted parasitics
set groups [cg_groups $block]
set extracted [cg_means $groups]
set port_means [cg_port_means $groups]
set port_registers [cg_port_registers]
dict for {port figures} [cg_port_skew $port_registers] {
  lassign $figures count mean skew worst
  puts [format "balance_routed: start, %s, %d port registers, mean %.1f ps, skew %.1f ps at %s" \
    $port $count $mean $skew $worst]
}

# Memory gates: the mean of the registers that read and write the memory
proc memory_targets {block groups} {
  set targets [dict create]
  set head_of [dict create]
  dict for {head pins} $groups {
    foreach pin $pins {
      dict set head_of $pin $head
    }
  }
  dict for {head pins} $groups {
    if {[llength $pins] != 1 || [lindex $head 2] ne "CLK"} {
      continue
    }
    set inst [$block findInst [file dirname [lindex $pins 0]]]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
      continue
    }
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "clk"} {
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if {[$iterm isInputSignal]} {
        lappend inputs $pin
      } elseif {[$iterm isOutputSignal]} {
        lappend outputs $pin
      }
    }
    set pins_found {}
    if {[llength $inputs]} {
      lappend pins_found {*}[get_fanin -to $inputs -startpoints_only -flat]
    }
    if {[llength $outputs]} {
      lappend pins_found {*}[get_fanout -from $outputs -endpoints_only -flat]
    }
    set registers [dict create]
    foreach pin $pins_found {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      set register [$iterm getInst]
      set clock_pin [cg_clock_pin $register]
      if {$clock_pin eq "NULL" || [[$register getMaster] isBlock]} {
        continue
      }
      set name [$register getName]/[[$clock_pin getMTerm] getName]
      if {[dict exists $head_of $name] && [lindex [dict get $head_of $name] 0] eq [lindex $head 0]} {
        dict set registers $name 1
      }
    }
    if {[dict size $registers] == 0} {
      balance_fail "no register on the clock of [$inst getName] reads or writes it"
    }
    set total 0.0
    foreach name [dict keys $registers] {
      set total [expr {$total + [cg_arrival $name]}]
    }
    dict set targets $head [list [expr {$total / [dict size $registers]}] [dict size $registers]]
  }
  return $targets
}
set memory_targets [memory_targets $block $groups]

# Timing room of a group: the setup slack of the paths that its sinks
# launch, less ECO_SETUP_MARGIN, and the hold slack of the paths that they
# capture, less ECO_HOLD_MARGIN. A path between two sinks of the group is
# left out, since a pad delays both its ends alike.
set head_of [dict create]
dict for {head pins} $groups {
  foreach pin $pins {
    dict set head_of [file dirname $pin] $head
  }
}
proc other_group {pin head} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return 1
  }
  set name [[$iterm getInst] getName]
  return [expr {![dict exists $::head_of $name] || [dict get $::head_of $name] ne $head}]
}
proc group_room {block head pins setup_margin hold_margin} {
  set clock_pins {}
  set data_pins {}
  foreach pin_name $pins {
    set inst [$block findInst [file dirname $pin_name]]
    lappend clock_pins [get_pins $pin_name]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL" && [$iterm isInputSignal]} {
        lappend data_pins [get_pins [$inst getName]/[$mterm getName]]
      }
    }
  }
  set setup ""
  foreach end [find_timing_paths -path_delay max -from $clock_pins -group_path_count 400 \
      -endpoint_path_count 4 -slack_max [expr {$setup_margin + 200}]] {
    if {[other_group [get_property $end endpoint] $head]} {
      set slack [get_property $end slack]
      if {$setup eq "" || $slack < $setup} {
        set setup $slack
      }
    }
  }
  set hold ""
  if {[llength $data_pins]} {
    foreach end [find_timing_paths -path_delay min -to $data_pins -group_path_count 400 \
        -endpoint_path_count 4 -slack_max [expr {$hold_margin + 100}]] {
      if {[other_group [get_property $end startpoint] $head]} {
        set slack [get_property $end slack]
        if {$hold eq "" || $slack < $hold} {
          set hold $slack
        }
      }
    }
  }
  set setup_room [expr {$setup eq "" ? 200.0 : $setup - $setup_margin}]
  set hold_room [expr {$hold eq "" ? 100.0 : $hold - $hold_margin}]
  return [list $setup_room $hold_room]
}

# Choose the early groups
set early [dict create]
dict for {head mean} $extracted {
  if {[dict exists $memory_targets $head]} {
    set target [lindex [dict get $memory_targets $head] 0]
  } else {
    set target [dict get $port_means [lindex $head 0]]
  }
  if {$target - $mean > $tolerance} {
    lassign [group_room $block $head [dict get $groups $head] $setup_margin $hold_margin] setup_room hold_room
    dict set early $head [list $target $setup_room $hold_room]
  }
}
puts "balance_routed: [dict size $groups] groups, [dict size $early] earlier than their target by more than $tolerance ps"

# Placement estimate of every group, before any pad
estimate_parasitics -placement
set estimate_before [cg_means $groups]

# Put a pad right behind a head: the head drives the pad, the pad drives
# what the head drove. The first pad is the split cell, which takes over the
# head's loads; later pads are pad cells between the head and the first.
set ::pad_count 0
proc push_pad {block head master} {
  set inst [lindex $head 1]
  set output [$inst getFirstOutput]
  set net [$output getNet]
  set name "clkpad_routed_[incr ::pad_count]"
  while {[$block findInst $name] ne "NULL" || [$block findNet "${name}_net"] ne "NULL"} {
    set name "clkpad_routed_[incr ::pad_count]"
  }
  set pad [odb::dbInst_create $block $master $name]
  $pad setLocation {*}[$inst getLocation]
  $pad setPlacementStatus PLACED
  $pad setSourceType TIMING
  set pad_net [odb::dbNet_create $block "${name}_net"]
  $pad_net setSigType CLOCK
  $output disconnect
  $output connect $pad_net
  [$pad findITerm A] connect $pad_net
  [$pad findITerm Y] connect $net
  return $pad
}

# Legalize the new pads with every other cell held where it is
proc legalize_pads {block pads} {
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $pads $inst] < 0} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  set before [dict create]
  foreach pad $pads {
    dict set before [$pad getName] [$pad getLocation]
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set worst 0.0
  foreach pad $pads {
    lassign [dict get $before [$pad getName]] x0 y0
    lassign [$pad getLocation] x1 y1
    set worst [expr {max($worst, (abs($x1 - $x0) + abs($y1 - $y0)) / double([$block getDbUnitsPerMicron]))}]
  }
  return $worst
}

# Added delay of each padded group on placement parasitics: the late
# arrival at the slow corner, which setup sees, and the early arrival at the
# fast corner, which hold sees
proc measure_added {groups} {
  estimate_parasitics -placement
  set late [cg_means $groups]
  set early_now [cg_means_min $groups]
  dict for {head count} $::pads_of {
    dict set ::added_of $head [expr {[dict get $late $head] - [dict get $::estimate_before $head]}]
    dict set ::added_fast_of $head [expr {[dict get $early_now $head] - [dict get $::estimate_before_min $head]}]
  }
}

# Add pads a round at a time: each round gives every group that is still
# early by more than the tolerance one more pad where its room allows, then
# legalizes and measures the added delay on placement parasitics
set estimate_before_min [cg_means_min $groups]
set pads_of [dict create]
set added_of [dict create]
set added_fast_of [dict create]
set all_pads {}
for {set round 1} {$round <= $max_pads} {incr round} {
  set grown 0
  dict for {head figures} $early {
    lassign $figures target setup_room hold_room
    set count [expr {[dict exists $pads_of $head] ? [dict get $pads_of $head] : 0}]
    set added [expr {$count > 0 ? [dict get $added_of $head] : 0.0}]
    set added_fast [expr {$count > 0 ? [dict get $added_fast_of $head] : 0.0}]
    set deficit [expr {$target - [dict get $extracted $head] - $added}]
    if {$deficit <= $tolerance || $setup_room <= 0 || $hold_room <= 0} {
      continue
    }
    # A further pad is taken only when it brings the group nearer its
    # target and another pad's delay still fits the room
    if {$count > 0} {
      set step [expr {$added / $count}]
      set step_fast [expr {$added_fast / $count}]
      if {$deficit < $step / 2.0 || $added + $step > $setup_room || $added_fast + $step_fast > $hold_room} {
        continue
      }
    }
    lappend all_pads [push_pad $block $head [expr {$count == 0 ? $::last_master : $::pad_master}]]
    dict set pads_of $head [expr {$count + 1}]
    incr grown
  }
  if {$grown == 0} {
    break
  }
  set moved [legalize_pads $block $all_pads]
  measure_added $groups
  puts [format "balance_routed: round %d, %d pads added, %d pads in all, largest legalizing move %.2f um" \
    $round $grown [llength $all_pads] $moved]
}

# A group whose pads went beyond its room loses its last pad
# A pad's own delay is known only once it is placed, so the last pad of a
# group over its room comes out again, and the groups are measured once more.
proc pop_pad {block head} {
  set output [[lindex $head 1] getFirstOutput]
  set pad_net [$output getNet]
  set pad ""
  foreach iterm [$pad_net getITerms] {
    if {[$iterm isInputSignal]} {
      set pad [$iterm getInst]
    }
  }
  if {$pad eq "" || ![string match clkpad_routed_* [$pad getName]]} {
    balance_fail "no routed pad behind [cg_name $head]"
  }
  set net [[$pad findITerm Y] getNet]
  $output disconnect
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $pad_net
  $output connect $net
}
for {set pass 1} {$pass <= $max_pads} {incr pass} {
  set over {}
  dict for {head count} $pads_of {
    lassign [dict get $early $head] target setup_room hold_room
    if {[dict get $added_of $head] > $setup_room || [dict get $added_fast_of $head] > $hold_room} {
      lappend over $head
    }
  }
  if {[llength $over] == 0} {
    break
  }
  foreach head $over {
    lassign [dict get $early $head] target setup_room hold_room
    puts [format "balance_routed: %s: %d pads add %.1f ps (fast %.1f), beyond its room of %.1f (hold %.1f); one comes out" \
      [cg_name $head] [dict get $pads_of $head] [dict get $added_of $head] [dict get $added_fast_of $head] \
      $setup_room $hold_room]
    pop_pad $block $head
    dict incr pads_of $head -1
    if {[dict get $pads_of $head] == 0} {
      dict unset pads_of $head
      dict unset added_of $head
      dict unset added_fast_of $head
    }
  }
  set all_pads {}
  foreach inst [$block getInsts] {
    if {[string match clkpad_routed_* [$inst getName]]} {
      lappend all_pads $inst
    }
  }
  measure_added $groups
}

# The prediction and the figures of every group
proc write_prediction {} {
  set channel [open $::prediction_file w]
  puts $channel "# group sinks extracted target pads added predicted (ps, slow corner); written by flow/eco/balance_routed.tcl"
  dict for {head mean} $::extracted {
    set count [expr {[dict exists $::pads_of $head] ? [dict get $::pads_of $head] : 0}]
    set added [expr {$count > 0 ? [dict get $::added_of $head] : 0.0}]
    if {[dict exists $::memory_targets $head]} {
      set target [lindex [dict get $::memory_targets $head] 0]
    } else {
      set target [dict get $::port_means [lindex $head 0]]
    }
    puts $channel [format "%s %d %.2f %.2f %d %.2f %.2f" [cg_name $head] [llength [dict get $::groups $head]] \
      $mean $target $count $added [expr {$mean + $added}]]
  }
  close $channel
}
dict for {head figures} $early {
  lassign $figures target setup_room hold_room
  set count [expr {[dict exists $pads_of $head] ? [dict get $pads_of $head] : 0}]
  set added [expr {$count > 0 ? [dict get $added_of $head] : 0.0}]
  set added_fast [expr {$count > 0 ? [dict get $added_fast_of $head] : 0.0}]
  puts [format "balance_routed: %-60s %3d sinks, extracted %.1f ps, target %.1f, %d pads add %.1f (fast %.1f), predicted %.1f; room setup %.1f, hold %.1f" \
    [cg_name $head] [llength [dict get $groups $head]] [dict get $extracted $head] $target $count $added $added_fast \
    [expr {[dict get $extracted $head] + $added}] $setup_room $hold_room]
}
puts "balance_routed: [llength $all_pads] pads on [dict size $pads_of] groups"

if {[llength $all_pads] == 0} {
  # Nothing to route: the balanced database is the routed start
  write_prediction
  file copy -force $start_odb $out_odb
  puts "balance_routed: no group padded, the routed start is kept"
  exit 0
}

# The changed nets: each pad's input net and each padded head's old output net
set changed {}
foreach pad $all_pads {
  lappend changed [[[$pad findITerm A] getNet] getName] [[[$pad findITerm Y] getNet] getName]
}
set changed [lsort -unique $changed]
set head_of_net [dict create]
dict for {head count} $pads_of {
  set net [[[lindex $head 1] getFirstOutput] getNet]
  for {set index 0} {$index <= $count} {incr index} {
    dict set head_of_net [$net getName] $head
    if {$index < $count} {
      set pad ""
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match clkpad_routed_* [[$iterm getInst] getName]]} {
          set pad [$iterm getInst]
        }
      }
      set net [[$pad findITerm Y] getNet]
    }
  }
}
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
}
puts "balance_routed: [llength $changed] clock nets to route"

# Pin access for the new pads' pins
set start [clock seconds]
pin_access
puts "balance_routed: pin access in [expr {[clock seconds] - $start}] s"
set antennas_before [check_antennas]
set patched_odb $work_dir/5_2_balanced_patched.odb
set nets_file $work_dir/nets.txt

# Run the router's checker in a box in a session of its own
proc box_check {odb_file stem box} {
  set ::env(ECO_CHECK_ODB) $odb_file
  set ::env(ECO_CHECK_REPORT) ${stem}.rpt
  set ::env(ECO_CHECK_LIST) ${stem}.txt
  set ::env(ECO_CHECK_BOX) $box
  set status [catch {exec openroad -exit -no_init -threads $::env(NUM_CORES) \
    $::env(PCR_METAL_ECO_DIR)/route_check.tcl >@ stdout 2>@ stderr} message]
  if {$status != 0} {
    balance_fail "design-rule check of $odb_file: $message"
  }
  set channel [open ${stem}.txt]
  set found [split [read $channel] \n]
  close $channel
  return [lsearch -all -inline -not -exact $found ""]
}

# The box over every changed net's pins, widened by 5 um
set x1 ""
foreach name $changed {
  set box [[$block findNet $name] getTermBBox]
  if {$x1 eq ""} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
  } else {
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
  }
}
set margin [expr {5 * $dbu}]
set check_box [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]

# Route the changed nets with every other net held, then check
# A violation counts only where the start has none like it. A route that
# adds one is tried again with other guide margins, as for the metal revision.
set ::env(ECO_ROUTE_IN) $patched_odb
set ::env(ECO_ROUTE_OUT) $out_odb
set ::env(ECO_ROUTE_NETS) $nets_file
set ::env(ECO_ROUTE_REPORT) $work_dir/route.rpt
set ::env(ECO_DRC_REPORT) $work_dir/route_drc.rpt
set ::env(ECO_TOP_LAYER) $::env(CLOCK_ROUTED_TOP_LAYER)
set ::env(ECO_ANTENNAS_BEFORE) $antennas_before
set before [box_check $start_odb $work_dir/start_check $check_box]

# Write the patched database and the list of nets for the router
proc write_patched {} {
  write_db $::patched_odb
  set channel [open $::nets_file w]
  puts $channel [join $::changed \n]
  close $channel
}

# Take a group's pads out again after its nets failed to route: the head
# drives its own net once more, which the router then routes as it was
proc drop_group {head} {
  while {[dict exists $::pads_of $head]} {
    set pad_net_name [[[[lindex $head 1] getFirstOutput] getNet] getName]
    pop_pad $::block $head
    set ::changed [lsearch -all -inline -not -exact $::changed $pad_net_name]
    dict incr ::pads_of $head -1
    if {[dict get $::pads_of $head] == 0} {
      dict unset ::pads_of $head
      dict unset ::added_of $head
      dict unset ::added_fast_of $head
    }
  }
}

# Route the changed nets; a route that leaves markers on a padded group's
# nets, or to which the checker finds a violation added on them, drops that
# group and routes again at the same margin, and any other failure moves to
# the next margin
set added {}
set drops 0
set margins [split $::env(CLOCK_ROUTED_GUIDE_MARGINS)]
set margin_index 0
while {$margin_index < [llength $margins]} {
  set margin [lindex $margins $margin_index]
  set ::env(ECO_GUIDE_MARGIN) $margin
  write_patched
  puts "balance_routed: routing [llength $changed] nets with guides widened by $margin global-route cells"
  file delete $out_odb
  set status [catch {exec openroad -python -exit -no_init -threads $::env(NUM_CORES) \
    $::env(PCR_METAL_ECO_DIR)/route_nets.py >@ stdout 2>@ stderr} message]
  if {$status != 0 || ![file exists $out_odb]} {
    # The router left markers or an open, or held wires moved (route.rpt)
    puts "balance_routed: the route with guide margin $margin failed (see $work_dir/route.rpt)"
    set added [list "route failed with guide margin $margin"]
    set failed_heads [dict create]
    if {[file exists $::env(ECO_DRC_REPORT)]} {
      set channel [open $::env(ECO_DRC_REPORT)]
      foreach {all sources} [regexp -all -inline -line {srcs: (.*)} [read $channel]] {
        foreach source [split [string trim $sources]] {
          set name [string range $source 4 end]
          if {[string match net:* $source] && [dict exists $head_of_net $name]} {
            dict set failed_heads [dict get $head_of_net $name] 1
          }
        }
      }
      close $channel
    }
    if {[dict size $failed_heads] > 0 && $drops < 2} {
      incr drops
      foreach head [dict keys $failed_heads] {
        puts "balance_routed: [cg_name $head] loses its pads, since its nets kept markers"
        drop_group $head
      }
      continue
    }
    incr margin_index
    continue
  }
  set after [box_check $out_odb $work_dir/check $check_box]
  set added {}
  foreach violation $after {
    if {[lsearch -exact $before $violation] < 0} {
      lappend added $violation
    }
  }
  puts "balance_routed: check around the routed pads, guide margin $margin:\
    [llength $after] violations, [llength $before] in the start, [llength $added] added"
  foreach violation $added {
    puts "balance_routed:   added: $violation"
  }
  if {[llength $added] == 0} {
    break
  }
  # An added violation on a padded group's nets drops that group, and the
  # route is run again at the same margin
  set failed_heads [dict create]
  foreach violation $added {
    foreach source [lindex [split $violation |] 1] {
      set name [string range $source 4 end]
      if {[string match net:* $source] && [dict exists $head_of_net $name]} {
        dict set failed_heads [dict get $head_of_net $name] 1
      }
    }
  }
  if {[dict size $failed_heads] > 0 && $drops < 2} {
    incr drops
    foreach head [dict keys $failed_heads] {
      puts "balance_routed: [cg_name $head] loses its pads, since the check found a violation added on its nets"
      drop_group $head
    }
    continue
  }
  incr margin_index
}
file delete $patched_odb
if {[llength $added] > 0} {
  file delete $out_odb
  balance_fail "every route failed or added design-rule violations (see $work_dir/route.rpt and check.rpt)"
}
write_prediction
puts "balance_routed: [llength [dict keys $pads_of]] groups padded and routed"
puts "balance_routed: wrote $out_odb"
