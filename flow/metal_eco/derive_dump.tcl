# Connectivity dump for patch derivation

if {![info exists ::env(DERIVE_DUMP)]} {
  puts "derive_dump: FAIL DERIVE_DUMP is not set"
  exit 1
}

# Read a routed database, or link a small netlist for tests
if {[info exists ::env(DERIVE_ODB)]} {
  if {![file isfile $::env(DERIVE_ODB)]} {
    puts "derive_dump: FAIL database $::env(DERIVE_ODB) is missing"
    exit 1
  }
  read_db $::env(DERIVE_ODB)
} elseif {[info exists ::env(DERIVE_VERILOG)]} {
  foreach lef $::env(DERIVE_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(DERIVE_VERILOG)
  link_design $::env(DERIVE_TOP)
} else {
  puts "derive_dump: FAIL neither DERIVE_ODB nor DERIVE_VERILOG is set"
  exit 1
}

set block [ord::get_db_block]
set out [open $::env(DERIVE_DUMP) w]
puts $out "# block [$block getName] dbu [$block getDbUnitsPerMicron]"

# Ports with their pin centre, or -1 when unplaced
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
  set x -1
  set y -1
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box xMax] > [$box xMin]} {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  puts $out "P\t[$bterm getName]\t[$bterm getIoType]\t[$bterm getSigType]\t$net_name\t$x\t$y"
}

# Instances with their signal pins
# Fillers, taps and other physical-only masters have no logic and are left out.
set instances 0
set skipped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type ne "BLOCK" && $type ne "CORE" && $type ne "CORE_TIEHIGH" && $type ne "CORE_TIELOW"} {
    incr skipped
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  puts $out "I\t[$inst getName]\t[$master getName]\t$type\t$x\t$y\t[$inst getPlacementStatus]\t[$inst isDoNotTouch]"
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set sig [$mterm getSigType]
    if {$sig eq "POWER" || $sig eq "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
    puts $out "T\t[$mterm getName]\t[$mterm getIoType]\t$net_name"
  }
  incr instances
}
close $out
puts "derive_dump: wrote $instances instances to $::env(DERIVE_DUMP), left out $skipped physical-only cells"
