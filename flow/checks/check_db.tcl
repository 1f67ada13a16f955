# Utilization and clock tree figures

proc fail {message} {
  puts "check-db: FAIL $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

# Read the database, Liberty and constraints
set odb_file [setting CHECK_ODB]
set sdc_file [setting CHECK_SDC]
set lib_files [setting CHECK_LIBS]
foreach file [concat $odb_file $sdc_file $lib_files] {
  if {![file isfile $file]} {
    fail "$file is missing"
  }
}
puts "check-db: reading $odb_file"
read_db $odb_file
suppress_message STA 1212
foreach file $lib_files {
  read_liberty $file
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc_file

# Measure the utilization of the core
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$unplaced > 0} {
  fail "$unplaced instances are not placed"
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
puts [format "check-db: core %.1f um2, standard cells %.1f um2, macros %.1f um2" $core_area $cell_area $macro_area]
puts [format "check-db: utilization %.1f%% (cells and macros over the core, fillers and taps left out)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Load parasitics from SPEF, or estimate them from placement
if {[info exists ::env(CHECK_SPEF)] && [file isfile $::env(CHECK_SPEF)]} {
  puts "check-db: reading parasitics from $::env(CHECK_SPEF)"
  read_spef $::env(CHECK_SPEF)
} else {
  set rc_file [setting CHECK_SETRC]
  if {![file isfile $rc_file]} {
    fail "$rc_file is missing"
  }
  puts "check-db: no SPEF, estimating parasitics from placement"
  source $rc_file
  estimate_parasitics -placement
}

# Measure the clock trees without derating
# The SDC derates early and late delays by 5% for OCV, which would widen the
# spread between the earliest and latest sink by a tenth of the latency.
unset_timing_derate
set failures 0
set misses 0
foreach {clock port} {core_clk clk apb_clk pclk} {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    fail "the SDC defines no clock $clock"
  }

  # Walk the tree from the port through buffers, inverters and clock gates
  set net [[$block findBTerm $port] getNet]
  set frontier [list $net]
  set buffers 0
  set gates 0
  set depth 0
  set sinks 0
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        set output ""
        foreach candidate [$inst getITerms] {
          if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
            set output [$candidate getNet]
          }
        }
        if {[regexp {^(BUF|INV|CKINV|HB)} $master_name] && $output ne ""} {
          incr buffers
          lappend next $output
        } elseif {[string match ICG* $master_name] && [[$iterm getMTerm] getName] eq "CLK" && $output ne ""} {
          incr gates
          lappend next $output
        } elseif {[[$iterm getMTerm] getName] in {CLK clk}} {
          incr sinks
        }
      }
    }
    set frontier $next
    if {[llength $next] > 0} {
      incr depth
    }
  }

  # Take the insertion delay at every register and memory clock pin
  set pins [all_registers -clock $clock -clock_pins]
  set names [lmap pin $pins {get_full_name $pin}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst findITerm clk] ne "NULL"} {
      set pin [get_pins -quiet [$inst getName]/clk]
      if {[llength $pin] > 0 && [get_full_name $pin] ni $names
          && $clock in [lmap found [get_property $pin clocks] {get_name $found}]} {
        lappend pins $pin
      }
    }
  }
  set count 0
  set minimum 1e30
  set maximum -1e30
  set sum 0.0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      fail "no arrival at [get_full_name $pin]"
    }
    set minimum [expr {min($minimum, $arrival)}]
    set maximum [expr {max($maximum, $arrival)}]
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} {
    fail "$clock reaches no register"
  }
  puts [format "check-db: %s: %d register sinks, %d sinks on the tree, %d buffers and inverters, %d clock gates, %d levels" \
    $clock $count $sinks $buffers $gates $depth]
  puts [format "check-db: %s: insertion delay %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
    $clock $minimum $maximum [expr {$sum / $count}] [expr {$maximum - $minimum}]]
  if {$buffers == 0} {
    puts "check-db: $clock has no clock buffers, so its tree is not built"
    incr failures
  }

  # Hold the core clock to its skew and insertion targets
  if {$clock eq "core_clk"} {
    set skew_limit [expr {[info exists ::env(CHECK_SKEW_LIMIT)] ? $::env(CHECK_SKEW_LIMIT) : 50}]
    set insertion_limit [expr {[info exists ::env(CHECK_INSERTION_LIMIT)] ? $::env(CHECK_INSERTION_LIMIT) : 300}]
    if {$maximum - $minimum > $skew_limit} {
      puts [format "check-db: MISS core_clk skew %.1f ps exceeds %s ps" [expr {$maximum - $minimum}] $skew_limit]
      incr misses
    }
    if {$maximum >= $insertion_limit} {
      puts [format "check-db: MISS core_clk insertion %.1f ps is not under %s ps" $maximum $insertion_limit]
      incr misses
    }
  }
}

if {$failures > 0} {
  fail "$failures clocks without a built tree"
}
if {$misses > 0} {
  fail "$misses clock tree targets missed"
}
puts "check-db: pass, figures measured on both clocks"
