# Endpoint slacks on one kind of parasitics

foreach name {RC_ODB RC_LIBS RC_SETRC RC_SDC RC_SOURCE RC_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "rc_correlation: FAIL $name is not set"
    exit 1
  }
}
foreach file [concat $::env(RC_ODB) $::env(RC_SETRC) $::env(RC_SDC)] {
  if {![file isfile $file]} {
    puts "rc_correlation: FAIL $file is missing"
    exit 1
  }
}

# Load the block at the slow corner
read_db $::env(RC_ODB)
suppress_message STA 1212
foreach file $::env(RC_LIBS) {
  read_liberty $file
}
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(RC_SDC)
source $::env(RC_SETRC)

# Take the parasitics from placement, global routes or a SPEF file
switch $::env(RC_SOURCE) {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  default {
    if {![file isfile $::env(RC_SOURCE)]} {
      puts "rc_correlation: FAIL $::env(RC_SOURCE) is missing"
      exit 1
    }
    read_spef $::env(RC_SOURCE)
  }
}
puts "rc_correlation: parasitics from $::env(RC_SOURCE)"
report_worst_slack -max -digits 1
report_tns -digits 1

# Write the setup slack of every register and macro data pin
set out [open $::env(RC_OUT) w]
set count 0
foreach pin [get_pins -of_objects [all_registers] -filter "direction == input"] {
  set slack [get_property $pin slack_max]
  if {$slack ne "" && $slack < 1e6} {
    puts $out "[get_full_name $pin] $slack"
    incr count
  }
}
close $out
puts "rc_correlation: $count endpoint slacks written to $::env(RC_OUT)"
