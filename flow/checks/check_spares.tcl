# Spare cell check

proc fail {message} {
  puts "check-spares: FAIL $message"
  exit 1
}

foreach name {CHECK_ODB SPARE_CELLS SPARE_SUFFIX SPARE_REACH} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {![file isfile $::env(CHECK_ODB)]} {
  fail "database $::env(CHECK_ODB) is missing"
}
puts "check-spares: reading $::env(CHECK_ODB)"
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "the database holds no block"
}
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(SPARE_REACH) * $dbu}]

# A metal revision may use spares, which then count as logic
set allow_used [expr {[info exists ::env(CHECK_SPARES_USED)] && $::env(CHECK_SPARES_USED) eq "allow"}]

# Sort the instances into spares and logic
set types {}
foreach name $::env(SPARE_CELLS) {
  lappend types ${name}$::env(SPARE_SUFFIX)
}
foreach type $types {
  set free($type) {}
  set total($type) 0
}
set spare_area 0
set cell_area 0
set used 0
set logic {}
set errors 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
    continue
  }
  set box [$inst getBBox]
  set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  set cell_area [expr {$cell_area + $area}]
  if {![string match spare_* [$inst getName]]} {
    lappend logic $centre
    continue
  }
  set spare_area [expr {$spare_area + $area}]
  if {![$inst isDoNotTouch]} {
    puts "check-spares: spare [$inst getName] is not dont_touch"
    incr errors
  }
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        puts "check-spares: spare [$inst getName] pin [[$iterm getMTerm] getName] is on no $type net"
        incr errors
      }
    }
  }
  if {[string match TIE* $master_name]} {
    continue
  }
  if {[lsearch -exact $types $master_name] < 0} {
    puts "check-spares: spare [$inst getName] has master $master_name, which is not a spare type"
    incr errors
    continue
  }
  incr total($master_name)

  # Free means inputs on a tie net and output open
  set is_free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || ![string match spare_*_tie* [$net getName]]} {
        set is_free 0
      }
    } elseif {$net ne "NULL"} {
      set is_free 0
    }
  }
  if {$is_free} {
    lappend free($master_name) $centre
  } elseif {$allow_used} {
    incr used
    lappend logic $centre
  } else {
    puts "check-spares: spare [$inst getName] is connected to logic"
    incr errors
  }
}
if {[llength $logic] == 0} {
  fail "the database holds no logic cells"
}

# Index each type's free spares by bins of the reach
proc bin_of {value} {
  return [expr {int(floor($value / $::check_reach))}]
}
set ::check_reach $reach
foreach type $types {
  if {[llength $free($type)] == 0} {
    fail "no free spare of type $type"
  }
  foreach centre $free($type) {
    lappend bins($type,[bin_of [lindex $centre 0]],[bin_of [lindex $centre 1]]) $centre
  }
}

# Measure each logic cell's distance to the nearest free spare of every type
set far 0
foreach type $types {
  set worst($type) 0.0
  set beyond($type) 0
}
foreach centre $logic {
  lassign $centre x y
  set bx [bin_of $x]
  set by [bin_of $y]
  foreach type $types {
    set best -1
    for {set i [expr {$bx - 1}]} {$i <= $bx + 1} {incr i} {
      for {set j [expr {$by - 1}]} {$j <= $by + 1} {incr j} {
        if {![info exists bins($type,$i,$j)]} {
          continue
        }
        foreach spare $bins($type,$i,$j) {
          set distance [expr {hypot([lindex $spare 0] - $x, [lindex $spare 1] - $y)}]
          if {$best < 0 || $distance < $best} {
            set best $distance
          }
        }
      }
    }
    if {$best < 0 || $best > $reach} {
      incr beyond($type)
      set best [expr {$best < 0 ? 2.0 * $reach : $best}]
    }
    if {$best > $worst($type)} {
      set worst($type) $best
    }
  }
}

# Report by type
puts [format "check-spares: %-22s %6s %6s %10s %8s" type spares free "worst um" beyond]
foreach type $types {
  puts [format "check-spares: %-22s %6d %6d %10.2f %8d" $type $total($type) [llength $free($type)] \
    [expr {$worst($type) / $dbu}] $beyond($type)]
  if {$beyond($type) > 0} {
    incr far
  }
}
set share [expr {100.0 * $spare_area / $cell_area}]
puts [format "check-spares: %d logic cells, %d spares used, spare area %.1f um2 (%.2f%% of %.1f um2 of standard cells)" \
  [llength $logic] $used [expr {double($spare_area) / $dbu / $dbu}] $share [expr {double($cell_area) / $dbu / $dbu}]]

if {$errors > 0} {
  fail "$errors errors in the spare cells"
}
# A metal revision thins the field where it took spares, so its reach is
# reported for the next revision, and only the base must meet it
if {$allow_used} {
  puts "check-spares: PASS $used spares used, every other spare free, tied and protected;\
    $far types leave logic cells beyond $::env(SPARE_REACH) um of a free spare"
  exit 0
}
if {$far > 0} {
  fail "$far spare types leave logic cells beyond $::env(SPARE_REACH) um"
}
puts "check-spares: PASS every logic cell has a free spare of each type within $::env(SPARE_REACH) um"
