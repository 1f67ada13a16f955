# Slack of the paths from scan_en into each clock's scan enables, mode shift, one corner

proc fail {message} {
  puts "scan_en_slack: FAIL $message"
  exit 1
}

foreach name {SCAN_EN_ODB SCAN_EN_SPEF SCAN_EN_SDC SCAN_EN_LIBS SCAN_EN_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [concat $::env(SCAN_EN_ODB) $::env(SCAN_EN_SPEF) $::env(SCAN_EN_SDC) $::env(SCAN_EN_LIBS)] {
  if {![file isfile $file]} {
    fail "$file is missing"
  }
}

# Read the routed block with one corner loaded and the constraints as sign-off reads them in shift
puts "scan_en_slack: reading $::env(SCAN_EN_ODB) at $::env(SCAN_EN_CORNER)"
read_db $::env(SCAN_EN_ODB)
suppress_message STA 1212
foreach file $::env(SCAN_EN_LIBS) {
  read_liberty $file
}
set ::env(SIGNOFF_MODE) shift
set ::env(SCAN_CASE) 1
set ::clock_tree_built 1
read_sdc $::env(SCAN_EN_SDC)
read_spef $::env(SCAN_EN_SPEF)

# Each clock's scan enables: the SE pins of its flip-flops and of its clock gates
foreach clock {core_clk apb_clk} {
  set enables($clock) [get_pins -quiet [all_registers -clock $clock -data_pins] -filter "name == SE"]
}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set pin [get_pins -of_objects $gate -filter "name == SE"]
  foreach clock [get_property [get_pins -of_objects $gate -filter "name == CLK"] clocks] {
    lappend enables([get_name $clock]) $pin
  }
}

# Worst setup and hold slack into each clock's enables, from scan_en alone
# The kit's Liberty is in picoseconds, which the slack properties keep.
set status 0
foreach clock {core_clk apb_clk} {
  if {[llength $enables($clock)] == 0} {
    fail "no scan enable of $clock found"
  }
  set worst(setup) ""
  set worst(hold) ""
  set missed 0
  foreach pin $enables($clock) {
    set name [get_full_name $pin]
    foreach {kind property} {setup slack_max hold slack_min} {
      set slack [get_property $pin $property]
      if {![string is double -strict $slack]} {
        fail "$name has no $kind path ($slack)"
      }
      if {$slack < 0} {
        incr missed
      }
      if {$worst($kind) eq "" || $slack < $worst($kind)} {
        set worst($kind) $slack
        set at($kind) $name
      }
    }
  }
  puts [format "scan_en_slack: %s %s: %d scan enables, worst setup %.1f ps at %s, worst hold %.1f ps at %s, %d misses" \
    $::env(SCAN_EN_CORNER) $clock [llength $enables($clock)] $worst(setup) $at(setup) $worst(hold) $at(hold) $missed]
  report_checks -from [get_ports scan_en] -to [get_pins $at(setup)] -path_delay max -digits 1 -format full_clock_expanded
  report_checks -from [get_ports scan_en] -to [get_pins $at(hold)] -path_delay min -digits 1 -format full_clock_expanded
  if {$missed > 0} {
    set status 1
  }
}
if {$status} {
  fail "a scan_en path misses timing"
}
puts "scan_en_slack: passed at $::env(SCAN_EN_CORNER)"
