# Hold buffers by endpoint after the tree

proc fail {message} {
  puts "hold_buffers: FAIL $message"
  exit 1
}
foreach name {HOLD_ODB HOLD_LIBS HOLD_SDC HOLD_SETRC SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN HOLD_DONT_USE MAX_FANOUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [list $::env(HOLD_ODB) $::env(HOLD_SDC) $::env(HOLD_SETRC)] {
  if {![file isfile $file]} {
    fail "$file is missing"
  }
}
set restitch [expr {[info exists ::env(HOLD_RESTITCH)] && $::env(HOLD_RESTITCH)}]
set root [file normalize [file join [file dirname [info script]] .. ..]]

# Read both corners, the fast Liberty named after the slow
define_corners slow fast
foreach slow_file $::env(HOLD_LIBS) {
  set fast_file [string map {_SS_ _FF_} $slow_file]
  foreach file [list $slow_file $fast_file] {
    if {![file isfile $file]} {
      fail "Liberty $file is missing"
    }
  }
  read_liberty -corner slow $slow_file
  read_liberty -corner fast $fast_file
}
read_db $::env(HOLD_ODB)
set block [ord::get_db_block]
set_dont_use $::env(HOLD_DONT_USE)

# Stitch the chains again when asked
if {$restitch} {
  set started [clock seconds]
  source [file join $root flow cts scan_restitch.tcl]
  puts "hold_buffers: scan_restitch.tcl took [expr {[clock seconds] - $started}] s"
}

# Time as post_cts.tcl does
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
source $::env(HOLD_SETRC)
set_max_fanout $::env(MAX_FANOUT) [current_design]
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup and hold with the flow's margins
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
set started [clock seconds]
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 -verbose
puts "hold_buffers: repair_timing took [expr {[clock seconds] - $started}] s"

# Collect the new hold buffers
set hold {}
set other_new 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  if {[regexp {^hold[0-9]+$} [lindex [split [$inst getName] /] end]]} {
    dict set hold [$inst getName] $inst
  } else {
    incr other_new
  }
}

# Name the kinds of pin that a net reaches through buffers and inverters
set ::leads [dict create]
proc leads_to {net} {
  if {$net eq "NULL"} {
    return {nothing}
  }
  set id [$net getId]
  if {[dict exists $::leads $id]} {
    return [dict get $::leads $id]
  }
  dict set ::leads $id {}
  set kinds {}
  if {[llength [$net getBTerms]] > 0} {
    lappend kinds port
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set cell [[$load getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(BUF|INV|HB)} $cell] && $pin eq "A"} {
      lappend kinds {*}[leads_to [[$load findITerm Y] getNet]]
    } elseif {[string match SDF* $cell] && $pin in {SI SE D}} {
      lappend kinds $pin
    } elseif {[$load isBlock]} {
      lappend kinds macro
    } elseif {[string match DFF* $cell] && $pin eq "D"} {
      lappend kinds D
    } else {
      lappend kinds logic
    }
  }
  set kinds [lsort -unique $kinds]
  dict set ::leads $id $kinds
  return $kinds
}

# Sort each hold buffer by the pins that its chain of hold buffers ends at
proc end_kinds {inst hold} {
  set kinds {}
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return {unloaded}
  }
  if {[llength [$net getBTerms]] > 0} {
    lappend kinds "other port"
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[dict exists $hold [$load getName]]} {
      lappend kinds {*}[end_kinds $load $hold]
    } elseif {[string match SDF* [[$load getMaster] getName]] && $pin eq "SI"} {
      lappend kinds SI
    } elseif {$pin eq "SE"} {
      lappend kinds SE
    } elseif {[$load isBlock]} {
      lappend kinds macro
    } elseif {$pin eq "D"} {
      lappend kinds D
    } elseif {[regexp {^(BUF|INV|HB)} [[$load getMaster] getName]] && $pin eq "A"} {
      lappend kinds "other {buffer or inverter, leading to [join [leads_to [[$load findITerm Y] getNet]] { and }]}"
    } else {
      regsub {_ASAP7_75t_.*$} [[$load getMaster] getName] {} cell
      lappend kinds "other $cell/$pin"
    }
  }
  return [lsort -unique $kinds]
}
set counts [dict create SI 0 macro 0 D 0 SE 0 other 0 mixed 0 unloaded 0]
set other_pins [dict create]
set mixes [dict create]
dict for {name inst} $hold {
  set kinds [end_kinds $inst $hold]
  set kind [expr {[llength $kinds] == 1 ? [lindex $kinds 0] : "mixed"}]
  if {[lindex $kind 0] eq "other"} {
    dict incr other_pins [lindex $kind 1]
    set kind other
  }
  if {$kind eq "mixed"} {
    dict incr mixes [join [lsort -unique [lmap item $kinds {lindex $item 0}]] " and "]
  }
  dict incr counts $kind
}

# Report counts and slacks
estimate_parasitics -placement
puts "hold_buffers: database $::env(HOLD_ODB), chains [expr {$restitch ? {stitched again on the tree} : {as placed}}]"
puts "hold_buffers: [dict size $hold] hold buffers, $other_new other new cells"
dict for {kind count} $counts {
  puts "hold_buffers: ending at $kind: $count"
}
foreach {pin count} [lsort -stride 2 -index 1 -integer -decreasing $other_pins] {
  puts "hold_buffers:   other at $pin: $count"
}
foreach {mix count} [lsort -stride 2 -index 1 -integer -decreasing $mixes] {
  puts "hold_buffers:   mixed, $mix: $count"
}
foreach corner {slow fast} {
  puts [format "hold_buffers: %s corner, worst setup %.1f ps, worst hold %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
puts "hold_buffers: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
report_check_types -max_slew -violators

# Keep the repaired database when asked
if {[info exists ::env(HOLD_OUT_ODB)] && $::env(HOLD_OUT_ODB) ne ""} {
  write_db $::env(HOLD_OUT_ODB)
  puts "hold_buffers: wrote $::env(HOLD_OUT_ODB)"
}

# Check that the count by name is the repair's own
if {[rsz::hold_buffer_count] != [dict size $hold]} {
  fail "the repair reports [rsz::hold_buffer_count] hold buffers, but [dict size $hold] were found by name"
}
puts "hold_buffers: done"
