# Core clock arrival at every sink

proc fail {message} {
  puts "clock-arrivals: FAIL $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc readable {file} {
  if {![file isfile $file]} {
    fail "$file is missing"
  }
  if {![file readable $file]} {
    fail "$file is not readable"
  }
}

# Read the database, Liberty and constraints
set odb_file [setting ARRIVAL_ODB]
set sdc_file [setting ARRIVAL_SDC]
set lib_files [setting ARRIVAL_LIBS]
set out_file [setting ARRIVAL_OUT]
set spef_file [expr {[info exists ::env(ARRIVAL_SPEF)] ? $::env(ARRIVAL_SPEF) : ""}]
set rc_file [expr {$spef_file eq "" ? [setting ARRIVAL_SETRC] : ""}]
foreach file [concat $odb_file $sdc_file $lib_files $spef_file $rc_file] {
  readable $file
}
puts "clock-arrivals: reading $odb_file"
if {[catch {read_db $odb_file} message]} {
  fail "cannot read $odb_file ($message)"
}
suppress_message STA 1212
foreach file $lib_files {
  if {[catch {read_liberty $file} message]} {
    fail "cannot read $file ($message)"
  }
}
set block [ord::get_db_block]
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  fail "cannot read $sdc_file ($message)"
}
if {[llength [get_clocks -quiet core_clk]] == 0} {
  fail "the SDC defines no clock core_clk"
}

# Load parasitics from SPEF, or estimate them from placement
# A SPEF that is named but absent fails, so that a routed run is never
# measured on the estimate by mistake.
if {$spef_file ne ""} {
  puts "clock-arrivals: reading parasitics from $spef_file"
  if {[catch {read_spef $spef_file} message]} {
    fail "cannot read $spef_file ($message)"
  }
  set parasitics "SPEF [file tail $spef_file]"
} else {
  puts "clock-arrivals: no SPEF, estimating parasitics from placement"
  source $rc_file
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Measure without derating
# The SDC derates early and late delays by 5% for OCV, which would widen the
# spread between the earliest and latest sink by a tenth of the latency.
unset_timing_derate

# Collect register clock pins and memory clock pins on core_clk
# The memories have sequential Liberty models, so all_registers may list
# their clock pins already. Add only those that it left out, so that no sink
# is counted twice in the mean.
set pins [all_registers -clock core_clk -clock_pins]
set names [dict create]
foreach pin $pins {
  dict set names [get_full_name $pin] 1
}
set memories 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm clk] ne "NULL"} {
    set pin [get_pins -quiet [$inst getName]/clk]
    if {[llength $pin] == 0 || "core_clk" ni [lmap found [get_property $pin clocks] {get_name $found}]} {
      continue
    }
    incr memories
    if {![dict exists $names [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
}
set registers [expr {[llength $pins] - $memories}]
if {$registers <= 0} {
  fail "core_clk reaches no register"
}

# Write one line a sink
set out [open $out_file w]
set count 0
set minimum 1e30
set maximum -1e30
set sum 0.0
foreach pin $pins {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    close $out
    file delete $out_file
    fail "no arrival at [get_full_name $pin]"
  }
  puts $out [format "%s %.2f" [get_full_name $pin] $arrival]
  set minimum [expr {min($minimum, $arrival)}]
  set maximum [expr {max($maximum, $arrival)}]
  set sum [expr {$sum + $arrival}]
  incr count
}
close $out
puts "clock-arrivals: core_clk, $registers register clock pins and $memories memory clock pins, $parasitics"
puts [format "clock-arrivals: arrival %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
  $minimum $maximum [expr {$sum / $count}] [expr {$maximum - $minimum}]]
puts "clock-arrivals: wrote $count lines to $out_file"
