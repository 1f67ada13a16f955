# Setup repair by threshold swaps

# A cell swapped between Vt flavours keeps its outline and pin shapes, so the
# routed wires stay as they are. Each pass takes the data cells on the
# failing paths, worst first, to the next faster flavour (R to L, L to SL)
# and times the block again. Clock tree cells are left alone, and so are the
# flops, whose faster clock to output would cost hold on their scan paths.
proc faster_master {master_name} {
  foreach {slow fast} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$slow $master_name]} {
      set candidate [string range $master_name 0 end-[string length $slow]]$fast
      set master [[ord::get_db] findMaster $candidate]
      if {$master ne "NULL"} {
        return $master
      }
    }
  }
  return ""
}

proc vt_swap_setup {margin passes path_count} {
  set block [ord::get_db_block]
  set swapped 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set ends [find_timing_paths -path_delay max -group_path_count $path_count \
      -endpoint_path_count 1 -slack_max $margin]
    if {[llength $ends] == 0} {
      break
    }
    set cells [dict create]
    foreach end $ends {
      foreach pin [[$end path] pins] {
        if {[string first / [get_full_name $pin]] < 0 || [get_property $pin direction] ne "output"} {
          continue
        }
        set cell [get_cells -quiet -of_objects $pin]
        if {[llength $cell] == 0} {
          continue
        }
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL" || [$inst isBlock] || [string match SDF* [[$inst getMaster] getName]]} {
          continue
        }
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] ne "CLOCK"} {
          dict set cells [$inst getName] $inst
        }
      }
    }
    set count 0
    foreach inst [dict values $cells] {
      set master [faster_master [[$inst getMaster] getName]]
      if {$master ne "" && [$inst swapMaster $master]} {
        incr count
      }
    }
    incr swapped $count
    puts [format "vt_swap: pass %d, %d paths within %.1f ps, %d cells swapped" \
      $pass [llength $ends] $margin $count]
    report_worst_slack -max -digits 1
    if {$count == 0} {
      break
    }
  }
  return $swapped
}

# Hold repair by threshold swaps
# Only instance pins are taken from a path: a top-level port has no cell.
# A cell on a failing hold path goes to the next slower flavour (SL to L,
# L to R) when every path through it keeps setup_guard of setup slack.
# Clock tree cells are left alone.
proc slower_master {master_name} {
  foreach {fast slow} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$fast $master_name]} {
      set candidate [string range $master_name 0 end-[string length $fast]]$slow
      set master [[ord::get_db] findMaster $candidate]
      if {$master ne "NULL"} {
        return $master
      }
    }
  }
  return ""
}

proc vt_swap_hold {margin setup_guard passes path_count} {
  set swapped 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set ends [find_timing_paths -path_delay min -group_path_count $path_count \
      -endpoint_path_count 1 -slack_max $margin]
    if {[llength $ends] == 0} {
      break
    }
    # Take every path's output pins first: reading a slack below updates
    # the timing and frees the paths.
    set outputs [dict create]
    foreach end $ends {
      foreach pin [[$end path] pins] {
        set name [get_full_name $pin]
        if {[string first / $name] >= 0 && [get_property $pin direction] eq "output"} {
          dict set outputs $name $pin
        }
      }
    }
    set cells [dict create]
    foreach pin [dict values $outputs] {
      set cell [get_cells -quiet -of_objects $pin]
      if {[llength $cell] == 0} {
        continue
      }
      set inst [sta::sta_to_db_inst $cell]
      if {$inst eq "NULL" || [$inst isBlock]} {
        continue
      }
      set output [$inst getFirstOutput]
      if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} {
        continue
      }
      set setup [get_property $pin slack_max]
      if {$setup ne "" && $setup >= $setup_guard} {
        dict set cells [$inst getName] $inst
      }
    }
    set count 0
    foreach inst [dict values $cells] {
      set master [slower_master [[$inst getMaster] getName]]
      if {$master ne "" && [$inst swapMaster $master]} {
        incr count
      }
    }
    incr swapped $count
    puts [format "vt_swap: hold pass %d, %d paths within %.1f ps, %d cells swapped" \
      $pass [llength $ends] $margin $count]
    report_worst_slack -min -digits 1
    if {$count == 0} {
      break
    }
  }
  return $swapped
}

# Slew repair by threshold swaps
# A net whose slew comes within margin (a fraction) of its limit at some
# corner gets a driver one flavour faster, when every path through the driver
# keeps hold_guard of hold slack; a faster flavour drives the same load with
# a lower output resistance. The pins are found by reporting slew against a
# design limit tightened by the margin, which is then set back to the limit
# (the Liberty pins' own limit, so that nothing else changes).
# Clock nets are left alone. r6 signed off one net of 99 loads at 326.6 ps
# against 320 ps at FF with nothing else over, and this pass runs after the
# hold swaps, so that a hold swap cannot take a driver back.
proc vt_swap_slew {limit margin hold_guard} {
  set_max_transition [expr {$limit * (1.0 - $margin)}] [current_design]
  set drivers [dict create]
  foreach line [split [report_check_types -max_slew -violators -format end -digits 4] "\n"] {
    if {[llength $line] < 4 || [string first / [lindex $line 0]] < 0} {
      continue
    }
    set pin [get_pins -quiet [lindex $line 0]]
    if {[llength $pin] == 0} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      dict set drivers [get_full_name $driver] $driver
    }
  }
  set swapped 0
  dict for {name driver} $drivers {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {$inst eq "NULL" || [$inst isBlock]} {
      continue
    }
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} {
      continue
    }
    set hold [get_property $driver slack_min]
    set master [faster_master [[$inst getMaster] getName]]
    if {$master ne "" && $hold ne "" && $hold >= $hold_guard && [$inst swapMaster $master]} {
      incr swapped
      puts "vt_swap: slew, [$inst getName] to [$master getName]"
    }
  }
  set_max_transition $limit [current_design]
  puts [format "vt_swap: slew, %d drivers within %.0f%% of %.1f ps, %d swapped" \
    [dict size $drivers] [expr {100 * $margin}] $limit $swapped]
  return $swapped
}
