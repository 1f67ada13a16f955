# Worst load slew of every signal net at one corner

foreach name {SLEW_ODB SLEW_LIBS SLEW_SDC SLEW_SETRC SLEW_SOURCE SLEW_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "slew_nets: FAIL $name is not set"
    exit 1
  }
}
foreach file [concat $::env(SLEW_ODB) $::env(SLEW_LIBS) $::env(SLEW_SDC) $::env(SLEW_SETRC)] {
  if {![file isfile $file]} {
    puts "slew_nets: FAIL $file is missing"
    exit 1
  }
}
set floor [expr {[info exists ::env(SLEW_FLOOR)] ? $::env(SLEW_FLOOR) : 0.2}]
set kind [expr {[info exists ::env(SLEW_KIND)] ? $::env(SLEW_KIND) : "SIGNAL"}]

# Load the block with one corner's libraries
suppress_message STA 1212
foreach file $::env(SLEW_LIBS) {
  read_liberty $file
}
read_db $::env(SLEW_ODB)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)
source $::env(SLEW_SETRC)

# Take the parasitics from a new global route or from a SPEF file
# A routed database keeps no global routes, so the route is run again with
# the flow's layers and capacities.
if {$::env(SLEW_SOURCE) eq "global_route"} {
  foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER SLEW_FASTROUTE} {
    if {![info exists ::env($name)]} {
      puts "slew_nets: FAIL global_route needs $name"
      exit 1
    }
  }
  source $::env(SLEW_FASTROUTE)
  if {[info exists ::env(PCR_LAYER_ADJUST_TCL)]} {
    source $::env(PCR_LAYER_ADJUST_TCL)
  }
  global_route -congestion_iterations 30
  estimate_parasitics -global_routing
} else {
  if {![file isfile $::env(SLEW_SOURCE)]} {
    puts "slew_nets: FAIL $::env(SLEW_SOURCE) is missing"
    exit 1
  }
  read_spef $::env(SLEW_SOURCE)
}
puts "slew_nets: parasitics from $::env(SLEW_SOURCE)"

# Write each net's fanout, driver and worst load slew above the floor
# SLEW_KIND=CLOCK measures the register clock pins of the clock nets instead.
set out [open $::env(SLEW_OUT) w]
set count 0
set nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne $kind} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      set driver "[[[$iterm getInst] getMaster] getName]"
    } elseif {[$iterm isInputSignal]} {
      lappend loads $name
    }
  }
  if {$driver eq "" || [llength $loads] == 0} {
    continue
  }
  incr nets
  set worst 0.0
  foreach name $loads {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || ($kind eq "CLOCK" && ![get_property $pin is_register_clock])} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  set worst [expr {$worst / 1000.0}]
  if {$worst >= $floor} {
    puts $out [format "%s %d %s %.4f" [$net getName] [llength $loads] $driver $worst]
    incr count
  }
}
close $out
puts "slew_nets: $count of $nets [string tolower $kind] nets at or above $floor ns written to $::env(SLEW_OUT)"
