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
