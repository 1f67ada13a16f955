# Port slacks of a plain SDC against the flow's

proc fail {message} {
  puts "compare_sdc: FAIL $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc constrained {slack} {
  return [expr {[string is double -strict $slack] && abs($slack) < 1e20}]
}

set plain_sdc [setting VIEWS_PLAIN_SDC]
set flow_slacks [setting VIEWS_FLOW_SLACK]
foreach file [concat [setting VIEWS_ODB] [setting VIEWS_SPEF] [setting VIEWS_LIBS] $plain_sdc $flow_slacks] {
  if {![file isfile $file]} {
    fail "$file is missing"
  }
}

# Read the port slacks under the flow's SDC
set reference [dict create]
set channel [open $flow_slacks r]
foreach line [split [read -nonewline $channel] "\n"] {
  if {[llength $line] != 3} {
    fail "cannot read '$line' in $flow_slacks"
  }
  dict set reference [lindex $line 0] [lrange $line 1 2]
}
close $channel

# Time the routed block with the plain SDC alone
puts "compare_sdc: reading $plain_sdc"
read_db $::env(VIEWS_ODB)
suppress_message STA 1212
foreach file $::env(VIEWS_LIBS) {
  read_liberty $file
}
read_spef $::env(VIEWS_SPEF)
read_sdc $plain_sdc

# Compare setup and hold slack port by port
set ports [concat [all_inputs] [all_outputs]]
if {[llength $ports] != [dict size $reference]} {
  fail "[llength $ports] ports here, [dict size $reference] in $flow_slacks"
}
set failures 0
foreach side {max min} index {0 1} check {setup hold} {
  set compared 0
  set lower 1e30
  set upper -1e30
  set worst_port ""
  foreach port $ports {
    set name [get_full_name $port]
    if {![dict exists $reference $name]} {
      fail "port $name is not in $flow_slacks"
    }
    set flow [lindex [dict get $reference $name] $index]
    set plain [get_property $port slack_$side]
    if {[constrained $flow] != [constrained $plain]} {
      puts "compare_sdc: $check at $name is $plain here and $flow with the flow's SDC"
      incr failures
      continue
    }
    if {![constrained $flow]} {
      continue
    }
    incr compared
    set difference [expr {$plain - $flow}]
    if {$difference < $lower} {
      set lower $difference
      set worst_port $name
    }
    set upper [expr {max($upper, $difference)}]
    # Allow for the four decimals of the written delays
    if {$difference > 0.01} {
      puts [format "compare_sdc: %s at %s is %.2f ps here, %.2f ps with the flow's SDC: optimistic" $check $name $plain $flow]
      incr failures
    }
  }
  if {$compared == 0} {
    fail "no port has a $check slack"
  }
  puts [format "compare_sdc: %s at %d ports, plain minus flow %.2f to %.2f ps (lowest at %s)" \
    $check $compared $lower $upper $worst_port]
}
if {$failures} {
  fail "$failures port slacks of the plain SDC are optimistic or differ in kind from the flow's"
}
puts "compare_sdc: pass, the plain SDC is nowhere more optimistic than the flow's at its ports"
