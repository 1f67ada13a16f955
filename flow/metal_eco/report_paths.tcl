# Slack at the metal revision's changed pins

package require json

proc fail {message} {
  puts "report_paths: FAIL $message"
  exit 1
}

foreach name {ECO_PATHS_ODB ECO_PATHS_SPEF ECO_PATHS_SDC ECO_PATHS_LIBS ECO_PATHS_PATCH ECO_PATHS_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [concat $::env(ECO_PATHS_ODB) $::env(ECO_PATHS_SPEF) $::env(ECO_PATHS_SDC) $::env(ECO_PATHS_PATCH) \
                $::env(ECO_PATHS_LIBS)] {
  if {![file isfile $file]} {
    fail "$file is missing"
  }
}

# Read the routed revision with its extracted parasitics
puts "report_paths: reading $::env(ECO_PATHS_ODB) at $::env(ECO_PATHS_CORNER)"
read_db $::env(ECO_PATHS_ODB)
suppress_message STA 1212
foreach file $::env(ECO_PATHS_LIBS) {
  read_liberty $file
}
set ::env(SIGNOFF_MODE) func
set ::env(SCAN_CASE) 1
set ::clock_tree_built 1
read_sdc $::env(ECO_PATHS_SDC)
read_spef $::env(ECO_PATHS_SPEF)

# Collect the moved register pins and the spares' outputs
set patch [json::json2dict [read [open $::env(ECO_PATHS_PATCH)]]]
set pins {}
foreach move [dict get $patch connect] {
  lappend pins "[dict get $move inst]/[dict get $move pin]"
}
if {[llength $pins] == 0} {
  fail "the patch moves no pin"
}

# Report the worst setup and hold slack into each pin
# The kit's Liberty is in picoseconds, which the slack properties keep.
puts [format "report_paths: %-60s %10s %10s" pin "setup ps" "hold ps"]
set worst_setup ""
set worst_hold ""
foreach name $pins {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    fail "pin $name not found"
  }
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {![string is double -strict $setup] || ![string is double -strict $hold]} {
    fail "pin $name has no timed path ($setup, $hold)"
  }
  puts [format "report_paths: %-60s %10.1f %10.1f" $name $setup $hold]
  if {$worst_setup eq "" || $setup < $worst_setup} {
    set worst_setup $setup
  }
  if {$worst_hold eq "" || $hold < $worst_hold} {
    set worst_hold $hold
  }
}
foreach name $pins {
  report_checks -to [get_pins $name] -path_delay max -digits 1 -format full
  report_checks -to [get_pins $name] -path_delay min -digits 1 -format full
}
puts [format "report_paths: worst at %s: setup %.1f ps, hold %.1f ps over %d pins" \
  $::env(ECO_PATHS_CORNER) $worst_setup $worst_hold [llength $pins]]
if {$worst_setup < 0 || $worst_hold < 0} {
  fail "a changed path misses timing"
}
