# Gate patch on spare cells

package require json

set top_layer_name [expr { [info exists ::env(ECO_TOP_LAYER)] ? $::env(ECO_TOP_LAYER) : "M5" }]
set eco_log [open $::env(ECO_REPORT) w]
set eco_drc_report [file rootname $::env(ECO_REPORT)]_drc.rpt
set script_dir [file dirname [file normalize [info script]]]
set run_start [clock seconds]

proc eco_fail { message } {
  catch { close $::eco_log }
  set channel [open $::env(ECO_REPORT) a]
  puts $channel "FAILED: $message"
  close $channel
  error "apply_patch: $message"
}

proc centre { box } {
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

# Load the routed, filled base
read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "metal_eco: loaded $::env(ECO_START_ODB)"
puts $eco_log "start database: $::env(ECO_START_ODB)"
puts $eco_log "patch: $::env(ECO_PATCH)"
puts $eco_log "top routing layer: $top_layer_name"

# Read the patch
set channel [open $::env(ECO_PATCH)]
set patch [json::json2dict [read $channel]]
close $channel
set patch_cells [expr { [dict exists $patch cells] ? [dict get $patch cells] : {} }]
set patch_connects [expr { [dict exists $patch connect] ? [dict get $patch connect] : {} }]
puts "metal_eco: patch of [llength $patch_cells] cells and [llength $patch_connects] moved pins"

# Record every instance's master and placement
set placement_before [dict create]
foreach inst [$block getInsts] {
  dict set placement_before [$inst getName] [list [[$inst getMaster] getName] \
    {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# Find the free spares
# A spare is a dont_touch instance named spare_* whose inputs all sit on a
# tie net and whose output is open. The tie cells of each cluster give the
# constants.
set free_spares [dict create]
set tie_cells [dict create]
foreach inst [$block getInsts] {
  if { ![string match spare_* [$inst getName]] } {
    continue
  }
  set master [$inst getMaster]
  set inputs 0
  set tied 1
  set open_output 1
  set output_net ""
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] != "SIGNAL" } {
      continue
    }
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] } {
      if { $net != "NULL" } {
        set open_output 0
        set output_net $net
      }
    } else {
      incr inputs
      if { $net == "NULL" || ![regexp {^spare_.*_tie[01]$} [$net getName]] } {
        set tied 0
      }
    }
  }
  if { $inputs == 0 } {
    if { [regexp {^TIE(HI|LO)x} [$master getName] -> level] } {
      dict lappend tie_cells $level [list $inst $output_net]
    }
    continue
  }
  if { $tied && $open_output && [$inst isDoNotTouch] } {
    dict lappend free_spares [$master getName] $inst
  }
}
set spare_count 0
foreach master [lsort [dict keys $free_spares]] {
  puts $eco_log "free spares: [llength [dict get $free_spares $master]] $master"
  incr spare_count [llength [dict get $free_spares $master]]
}
puts "metal_eco: $spare_count free spares of [dict size $free_spares] types"

# Check the patch cells against their masters
set db [ord::get_db]
foreach cell $patch_cells {
  set master [$db findMaster [dict get $cell type]]
  if { $master == "NULL" } {
    eco_fail "patch cell [dict get $cell name]: no master [dict get $cell type]"
  }
  set signal_pins {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] == "SIGNAL" } {
      lappend signal_pins [$mterm getName]
    }
  }
  if { [lsort $signal_pins] != [lsort [dict keys [dict get $cell pins]]] } {
    eco_fail "patch cell [dict get $cell name]: pins [lsort [dict keys [dict get $cell pins]]],\
      master has [lsort $signal_pins]"
  }
}

# Positions of the existing pins that each new net will reach
set new_net_points [dict create]
foreach move $patch_connects {
  set net_spec [dict get $move net]
  if { [string match new:* $net_spec] } {
    set inst [$block findInst [dict get $move inst]]
    if { $inst == "NULL" } {
      eco_fail "moved pin: no instance [dict get $move inst]"
    }
    set iterm [$inst findITerm [dict get $move pin]]
    if { $iterm == "NULL" } {
      eco_fail "moved pin: no pin [dict get $move inst]/[dict get $move pin]"
    }
    dict lappend new_net_points [string range $net_spec 4 end] [centre [$iterm getBBox]]
  }
}

# Choose a spare for each patch cell, nearest to the pins it joins
set chosen [dict create]
set cell_points [dict create]
foreach cell $patch_cells {
  set cell_name [dict get $cell name]
  set points {}
  foreach {pin spec} [dict get $cell pins] {
    if { [string match net:* $spec] } {
      set net [$block findNet [string range $spec 4 end]]
      if { $net == "NULL" } {
        eco_fail "patch cell $cell_name: no net [string range $spec 4 end]"
      }
      set driver [$net getFirstOutput]
      if { $driver != "NULL" } {
        lappend points [centre [$driver getBBox]]
      } else {
        foreach iterm [$net getITerms] {
          lappend points [centre [$iterm getBBox]]
        }
      }
    } elseif { [string match new:* $spec] } {
      set new_name [string range $spec 4 end]
      if { [dict exists $new_net_points $new_name] } {
        lappend points {*}[dict get $new_net_points $new_name]
      }
      if { [dict exists $cell_points $new_name] } {
        lappend points {*}[dict get $cell_points $new_name]
      }
    } elseif { $spec != "const:0" && $spec != "const:1" } {
      eco_fail "patch cell $cell_name: pin $pin has an unknown connection $spec"
    }
  }
  foreach near_name [expr { [dict exists $cell near] ? [dict get $cell near] : {} }] {
    set near_inst [$block findInst $near_name]
    if { $near_inst == "NULL" } {
      eco_fail "patch cell $cell_name: no instance $near_name"
    }
    lappend points [centre [$near_inst getBBox]]
  }
  if { [llength $points] == 0 } {
    eco_fail "patch cell $cell_name: no pin to place it by"
  }
  set x 0
  set y 0
  foreach point $points {
    set x [expr { $x + [lindex $point 0] }]
    set y [expr { $y + [lindex $point 1] }]
  }
  set x [expr { $x / [llength $points] }]
  set y [expr { $y / [llength $points] }]

  set type [dict get $cell type]
  set best ""
  set best_distance 0
  foreach spare [expr { [dict exists $free_spares $type] ? [dict get $free_spares $type] : {} }] {
    lassign [centre [$spare getBBox]] spare_x spare_y
    set distance [expr { abs($spare_x - $x) + abs($spare_y - $y) }]
    if { $best == "" || $distance < $best_distance } {
      set best $spare
      set best_distance $distance
    }
  }
  if { $best == "" } {
    eco_fail "patch cell $cell_name: no free spare $type"
  }
  dict set free_spares $type [lsearch -all -inline -not -exact [dict get $free_spares $type] $best]
  dict set chosen $cell_name $best
  set spare_point [centre [$best getBBox]]
  foreach {pin spec} [dict get $cell pins] {
    if { [string match new:* $spec] } {
      dict lappend cell_points [string range $spec 4 end] $spare_point
    }
  }
  set message [format "cell %s (%s) on %s, %.2f um from its logic at (%.2f, %.2f)" $cell_name $type \
    [$best getName] [expr { double($best_distance) / $dbu }] [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
  puts "metal_eco: $message"
  puts $eco_log $message
}

# Find a net by patch name, making new nets on first use
set changed_nets {}
proc patch_net { spec spare } {
  global block tie_cells changed_nets
  if { [string match net:* $spec] } {
    set net [$block findNet [string range $spec 4 end]]
  } elseif { [string match new:* $spec] } {
    set name [string range $spec 4 end]
    set net [$block findNet $name]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block $name]
      puts "metal_eco: created net $name"
    } elseif { [lsearch -exact $changed_nets $name] < 0 } {
      eco_fail "new net $name already exists in the base"
    }
  } else {
    # Take a constant from the tie cell nearest to the spare
    set level [expr { $spec == "const:1" ? "HI" : "LO" }]
    lassign [centre [$spare getBBox]] spare_x spare_y
    set best ""
    foreach tie [expr { [dict exists $tie_cells $level] ? [dict get $tie_cells $level] : {} }] {
      lassign $tie tie_inst tie_net
      lassign [centre [$tie_inst getBBox]] tie_x tie_y
      set distance [expr { abs($tie_x - $spare_x) + abs($tie_y - $spare_y) }]
      if { $best == "" || $distance < $best_distance } {
        set best $tie
        set best_distance $distance
      }
    }
    if { $best == "" } {
      eco_fail "no TIE$level cell for $spec"
    }
    lassign $best tie_inst net
    if { $net == "" } {
      # A tie cell without a net gets one, named by its cluster
      regsub {_TIE(HI|LO)$} [$tie_inst getName] {} cluster
      set net [odb::dbNet_create $block ${cluster}_tie[expr { $level == "HI" ? 1 : 0 }]]
      $tie_inst setDoNotTouch 0
      foreach iterm [$tie_inst getITerms] {
        if { [$iterm isOutputSignal] } {
          $iterm connect $net
        }
      }
      $tie_inst setDoNotTouch 1
      $net setDoNotTouch 1
      set ties [dict get $tie_cells $level]
      set index [lsearch -exact $ties $best]
      dict set tie_cells $level [lreplace $ties $index $index [list $tie_inst $net]]
    }
  }
  lappend changed_nets [$net getName]
  return $net
}

# Connect the chosen spares
# ODB refuses to connect a pin of a dont_touch cell or net, so the flag is
# lifted for the edit and set again after it.
foreach cell $patch_cells {
  set spare [dict get $chosen [dict get $cell name]]
  $spare setDoNotTouch 0
  foreach {pin spec} [dict get $cell pins] {
    set iterm [$spare findITerm $pin]
    set old_net [$iterm getNet]
    if { $old_net != "NULL" } {
      lappend changed_nets [$old_net getName]
      set old_touch [$old_net isDoNotTouch]
      $old_net setDoNotTouch 0
      $iterm disconnect
      $old_net setDoNotTouch $old_touch
    }
    set net [patch_net $spec $spare]
    set touch [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $touch
  }
  $spare setDoNotTouch 1
}

# Move the existing pins
foreach move $patch_connects {
  set inst [$block findInst [dict get $move inst]]
  set iterm [$inst findITerm [dict get $move pin]]
  if { [$inst isDoNotTouch] } {
    eco_fail "moved pin [dict get $move inst]/[dict get $move pin] is on a dont_touch instance"
  }
  set old_net [$iterm getNet]
  if { $old_net != "NULL" } {
    if { [$old_net isDoNotTouch] } {
      eco_fail "moved pin [dict get $move inst]/[dict get $move pin] is on dont_touch net [$old_net getName]"
    }
    lappend changed_nets [$old_net getName]
    $iterm disconnect
  }
  set net [patch_net [dict get $move net] $inst]
  $iterm connect $net
  puts $eco_log "moved [dict get $move inst]/[dict get $move pin]: [expr { $old_net == "NULL" ? "open" : [$old_net getName] }] -> [$net getName]"
}
set changed_nets [lsort -unique $changed_nets]
puts "metal_eco: [llength $changed_nets] nets changed"

# Check that no cell was added, moved, resized or removed
set placement_after [dict create]
foreach inst [$block getInsts] {
  dict set placement_after [$inst getName] [list [[$inst getMaster] getName] \
    {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set placement_changes 0
dict for {name record} $placement_before {
  if { ![dict exists $placement_after $name] } {
    incr placement_changes
    puts $eco_log "instance removed: $name"
  } elseif { [dict get $placement_after $name] != $record } {
    incr placement_changes
    puts $eco_log "instance changed: $name $record -> [dict get $placement_after $name]"
  }
}
if { [dict size $placement_after] != [dict size $placement_before] } {
  incr placement_changes
  puts $eco_log "instance count: [dict size $placement_before] -> [dict size $placement_after]"
}
if { $placement_changes > 0 } {
  eco_fail "$placement_changes instances added, moved, resized or removed"
}
puts $eco_log "instances: [dict size $placement_after], none added, moved, resized or removed"

# Find each changed net's wires above the top layer
# Routing such a net again would take shapes off the grid layers, so it
# stops the run.
set tech [ord::get_db_tech]
set top_number [[$tech findLayer $top_layer_name] getNumber]
set high_nets 0
foreach name $changed_nets {
  set wire [[$block findNet $name] getWire]
  if { $wire == "NULL" } {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set high {}
  while { [set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
    if { $opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
         || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE } {
      set layer [$decoder getLayer]
    } elseif { $opcode == $odb::dbWireDecoder_TECH_VIA } {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif { $opcode == $odb::dbWireDecoder_VIA } {
      set layer [[$decoder getVia] getTopLayer]
    } else {
      continue
    }
    if { [$layer getNumber] > $top_number } {
      lappend high [$layer getName]
    }
  }
  if { [llength $high] > 0 } {
    incr high_nets
    puts $eco_log "net $name has wires on [lsort -unique $high]"
    puts "metal_eco: net $name has wires on [lsort -unique $high]"
  }
}
if { $high_nets > 0 } {
  eco_fail "$high_nets changed nets have wires above $top_layer_name"
}

# Take the changed nets' wires and guides away
# A net that lost a pin must not keep a wire to it, so every changed net is
# routed again whole.
foreach name $changed_nets {
  set net [$block findNet $name]
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
}

# Find pin access for pins that have none stored
# The router session takes access points from the database.
set missing_access 0
foreach name $changed_nets {
  foreach iterm [[$block findNet $name] getITerms] {
    if { [$iterm getSigType] == "SIGNAL" && [llength [$iterm getPrefAccessPoints]] == 0 } {
      incr missing_access
    }
  }
}
puts $eco_log "pins without a stored access point: $missing_access"
if { $missing_access > 0 } {
  set start [clock seconds]
  pin_access
  puts $eco_log "pin access: [expr { [clock seconds] - $start }] s"
}

# Count antenna violations before routing
set antennas_before [check_antennas]
puts $eco_log "antenna violations before routing: $antennas_before"

# Hand the patched database to the router session
set work_dir [expr { [info exists ::env(ECO_WORK)] ? $::env(ECO_WORK) : [file dirname $::env(ECO_OUT_ODB)] }]
file mkdir $work_dir
set patched_odb $work_dir/[file rootname [file tail $::env(ECO_OUT_ODB)]]_patched.odb
set nets_file $work_dir/[file rootname [file tail $::env(ECO_OUT_ODB)]]_nets.txt
write_db $patched_odb
set channel [open $nets_file w]
puts $channel [join $changed_nets \n]
close $channel
close $eco_log

# Run one checking session on a database, and return its violations
proc box_check { odb_file stem } {
  set ::env(ECO_CHECK_ODB) $odb_file
  set ::env(ECO_CHECK_REPORT) ${stem}.rpt
  set ::env(ECO_CHECK_LIST) ${stem}.txt
  set status [catch { exec openroad -exit -no_init -threads [ord::thread_count] \
    $::script_dir/route_check.tcl >@ stdout 2>@ stderr } message]
  if { $status != 0 } {
    eco_fail "design-rule check of $odb_file: $message"
  }
  set channel [open ${stem}.txt]
  set found [split [read $channel] \n]
  close $channel
  return $found
}

# Route the changed nets, every other net held, then check around them
# The router's checker finds some violations in the routed base itself, which
# sign-off's deck passes, so a violation counts only where the start has none
# like it. The router treats the held nets as special wiring and can leave a
# corner against one of them, so a route that adds a violation is tried again
# with other guide margins.
set env(ECO_ROUTE_IN) $patched_odb
set env(ECO_ROUTE_OUT) $::env(ECO_OUT_ODB)
set env(ECO_ROUTE_NETS) $nets_file
set env(ECO_ROUTE_REPORT) $::env(ECO_REPORT)
set env(ECO_DRC_REPORT) $eco_drc_report
set env(ECO_TOP_LAYER) $top_layer_name
set env(ECO_ANTENNAS_BEFORE) $antennas_before
set check_stem [file rootname $::env(ECO_REPORT)]
set margins [expr { [info exists ::env(ECO_GUIDE_MARGINS)] ? $::env(ECO_GUIDE_MARGINS) : {3 2 5 1} }]
set before {}
set added {}
foreach margin $margins {
  set env(ECO_GUIDE_MARGIN) $margin
  puts "metal_eco: routing with guides widened by $margin global-route cells"
  set status [catch { exec openroad -python -exit -no_init -threads [ord::thread_count] \
    $script_dir/route_nets.py >@ stdout 2>@ stderr } message]
  set eco_log [open $::env(ECO_REPORT) a]
  if { $status != 0 } {
    eco_fail "routing: $message"
  }
  close $eco_log
  set after [box_check $::env(ECO_OUT_ODB) ${check_stem}_check]
  if { $before eq {} } {
    set channel [open ${check_stem}_check.txt.box]
    set env(ECO_CHECK_BOX) [string trim [read $channel]]
    close $channel
    set before [box_check $::env(ECO_START_ODB) ${check_stem}_start_check]
  }
  set added {}
  foreach violation $after {
    if { $violation ne "" && [lsearch -exact $before $violation] < 0 } {
      lappend added $violation
    }
  }
  set eco_log [open $::env(ECO_REPORT) a]
  puts $eco_log "design-rule check around the rerouted nets, guide margin $margin:\
    [llength $after] violations, [llength $before] in the start, [llength $added] added"
  foreach violation $added {
    puts $eco_log "  added: $violation"
  }
  if { [llength $added] == 0 } {
    break
  }
  close $eco_log
}
file delete $patched_odb
if { [llength $added] > 0 } {
  eco_fail "every route adds design-rule violations (see ${check_stem}_check.rpt)"
}

# Close the report
puts $eco_log "compare points: [expr { [dict exists $patch compare_points] ? [dict get $patch compare_points] : {} }]"
puts $eco_log "run time: [expr { [clock seconds] - $run_start }] s"
close $eco_log
puts "metal_eco: done in [expr { [clock seconds] - $run_start }] s"
