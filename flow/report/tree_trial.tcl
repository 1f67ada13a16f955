# Clock tree trials on a placed database, outside the flow
#
# TRIAL_STAGE=cts: build the tree on TRIAL_PLACE_ODB with TRIAL_CTS_ARGS and
#   the flow's own pre_cts.tcl and balance_tree.tcl (their settings come from
#   the environment, as in the flow), then dump the tree on the placement
#   estimate to TRIAL_OUT.cts.txt and write TRIAL_OUT.odb.
# TRIAL_STAGE=grt: route TRIAL_OUT.odb globally and dump the tree on those
#   routes to TRIAL_OUT.grt.txt.
# Both read TRIAL_LIBS (the slow corner's Liberty) and TRIAL_SDC, and time
# without derates. PCR_LAYER_ADJUST_TCL, when set, gives both global routes
# the flow's layer capacities. tree_stats.py summarises the dumps.
# Dump lines:
#   SINK pin arrival net
#   NET name level driver master driver_input_arrival pins buffers
#       earliest_sink latest_sink span_um worst_slew parent_net
# (arrivals and slews in ps at the slow corner, rise)

proc fail {message} {
  puts "tree_trial: FAIL $message"
  exit 1
}
foreach name {TRIAL_STAGE TRIAL_OUT TRIAL_LIBS TRIAL_SDC TRIAL_PLATFORM} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set root [file normalize [file join [file dirname [info script]] .. ..]]
set platform $::env(TRIAL_PLATFORM)

proc dump_tree {file} {
  set block [ord::get_db_block]
  set out [open $file w]
  set frontier [list [list [[$block findBTerm clk] getNet] 0 port - -1 -]]
  while {[llength $frontier]} {
    set next {}
    foreach item $frontier {
      lassign $item net level driver master driver_input parent
      set earliest 1e9
      set latest -1e9
      set worst_slew 0
      set buffers 0
      set xs {}
      set ys {}
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set cell [[$inst getMaster] getName]
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        set arrival [get_property [get_pins $pin] arrival_max_rise]
        set slew [get_property [get_pins $pin] slew_max_rise]
        if {$arrival eq "" || $slew eq ""} {
          fail "no arrival at $pin"
        }
        set earliest [expr {min($earliest, $arrival)}]
        set latest [expr {max($latest, $arrival)}]
        set worst_slew [expr {max($worst_slew, $slew)}]
        set output ""
        foreach candidate [$inst getITerms] {
          if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
            set output [$candidate getNet]
          }
        }
        set is_buffer [regexp {^(BUF|INV|HB)} $cell]
        set is_gate [expr {[string match ICG* $cell] && [[$iterm getMTerm] getName] eq "CLK"}]
        if {$output ne "" && ($is_buffer || $is_gate)} {
          incr buffers
          lappend next [list $output [expr {$level + 1}] [$inst getName] $cell $arrival [$net getName]]
        } elseif {!$is_buffer} {
          puts $out [format "SINK %s %.1f %s" $pin $arrival [$net getName]]
        }
      }
      set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
      puts $out [format "NET %s %d %s %s %.1f %d %d %.1f %.1f %.1f %.1f %s" [$net getName] $level \
        $driver $master $driver_input [llength [$net getITerms]] $buffers $earliest $latest $span $worst_slew $parent]
    }
    set frontier $next
  }
  close $out
}

suppress_message STA 1212
if {$::env(TRIAL_STAGE) eq "cts"} {
  read_db $::env(TRIAL_PLACE_ODB)
} elseif {$::env(TRIAL_STAGE) eq "grt"} {
  read_db $::env(TRIAL_OUT).odb
} else {
  fail "TRIAL_STAGE is cts or grt"
}
foreach file $::env(TRIAL_LIBS) {
  read_liberty $file
}
read_sdc $::env(TRIAL_SDC)
source [file join $platform setRC.tcl]

if {$::env(TRIAL_STAGE) eq "cts"} {
  set_dont_use $::env(TRIAL_DONT_USE)
  source [file join $root flow cts pre_cts.tcl]
  repair_clock_inverters
  clock_tree_synthesis {*}$::env(TRIAL_CTS_ARGS)
  set_placement_padding -global -left 0 -right 0
  detailed_placement
  set_propagated_clock [all_clocks]
  source [file join $root flow cts balance_tree.tcl]
  detailed_placement
  write_db $::env(TRIAL_OUT).odb
  unset_timing_derate
  estimate_parasitics -placement
  dump_tree $::env(TRIAL_OUT).cts.txt
} else {
  set_propagated_clock [all_clocks]
  unset_timing_derate
  set ::env(MIN_ROUTING_LAYER) M2
  set ::env(MIN_CLK_ROUTING_LAYER) M4
  set ::env(MAX_ROUTING_LAYER) M7
  source [file join $platform fastroute.tcl]
  if {[info exists ::env(PCR_LAYER_ADJUST_TCL)] && $::env(PCR_LAYER_ADJUST_TCL) ne ""} {
    source $::env(PCR_LAYER_ADJUST_TCL)
  }
  global_route -congestion_iterations 30
  estimate_parasitics -global_routing
  dump_tree $::env(TRIAL_OUT).grt.txt
}
puts "tree_trial: $::env(TRIAL_STAGE) done"
