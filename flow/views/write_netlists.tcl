# Verilog netlists

proc fail {message} {
  puts "write_netlists: FAIL $message"
  exit 1
}

foreach name {VIEWS_ODB VIEWS_NETLIST VIEWS_PWR_NETLIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {![file isfile $::env(VIEWS_ODB)]} {
  fail "$::env(VIEWS_ODB) is missing"
}
puts "write_netlists: reading $::env(VIEWS_ODB)"
read_db $::env(VIEWS_ODB)

# Find the masters without a signal pin (taps, fillers, decaps)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $physical} {
    incr count
  }
}
puts "write_netlists: $count instances of [llength $physical] masters without a signal pin"

# Write the logical netlist without them, and the one for LVS with them and the supplies
write_verilog -remove_cells $physical $::env(VIEWS_NETLIST)
puts "write_netlists: wrote $::env(VIEWS_NETLIST)"
write_verilog -include_pwr_gnd $::env(VIEWS_PWR_NETLIST)
puts "write_netlists: wrote $::env(VIEWS_PWR_NETLIST)"
