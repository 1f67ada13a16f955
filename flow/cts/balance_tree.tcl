# Clock arrival balancing

# The tree builder balances the clock gates' branches against the register
# branches only coarsely, which left 100 ps of skew on placement parasitics.
# Each early group of sinks gets a short chain of buffers ahead of the cell
# that drives it: the clock gate for a gated group, the leaf buffer for free
# registers. The target is a high quantile of the group means, or the latest
# group on a clock of fewer than 21 groups. Groups later than the target are
# left alone, so the insertion delay does not grow. The script runs after the
# tree on placement parasitics, and again after global routing on its own
# parasitics (CLOCK_BALANCE_PARASITICS), where new pads are routed at once.

set block [ord::get_db_block]
set pad_master [[ord::get_db] findMaster $::env(CLOCK_PAD_CELL)]
set target_quantile $::env(CLOCK_BALANCE_QUANTILE)
set tolerance $::env(CLOCK_BALANCE_TOLERANCE)
set stage_delay $::env(CLOCK_PAD_DELAY)
set parasitics [expr {[info exists ::env(CLOCK_BALANCE_PARASITICS)] ? $::env(CLOCK_BALANCE_PARASITICS) : "placement"}]

# Find the clock port and the cell that heads a sink's group
# A clock gate heads every sink below it. A free register's group is its
# leaf buffer.
proc group_head {iterm} {
  set head ""
  set net [$iterm getNet]
  for {set depth 0} {$depth < 48 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$head eq "" ? "" : [list [$bterm getName] {*}$head]}]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input_name [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    if {$head eq "" || $input_name eq "CLK"} {
      set head [list $driver $input_name]
    }
    set input [$driver findITerm $input_name]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Collect the sinks of each clock with their arrivals
proc group_arrivals {block} {
  set groups [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set pin [$inst findITerm clk]
    } elseif {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} {
      set pin [$inst findITerm CLK]
    } else {
      continue
    }
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      continue
    }
    set head [group_head $pin]
    if {$head eq ""} {
      continue
    }
    set arrival [get_property [get_pins [$inst getName]/[[$pin getMTerm] getName]] arrival_max_rise]
    dict lappend groups $head $arrival
  }
  return $groups
}

# Put a chain of pad buffers ahead of a group's head
proc pad_group {block head count master} {
  lassign $head port inst pin_name
  set input [$inst findITerm $pin_name]
  set net [$input getNet]
  set location [$inst getLocation]
  for {set index 0} {$index < $count} {incr index} {
    set name "clkpad_[incr ::clock_pad_count]"
    while {[$block findInst $name] ne "NULL" || [$block findNet "${name}_net"] ne "NULL"} {
      set name "clkpad_[incr ::clock_pad_count]"
    }
    set buffer [odb::dbInst_create $block $master $name]
    set pad_net [odb::dbNet_create $block "${name}_net"]
    $pad_net setSigType CLOCK
    $input disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $pad_net
    $input connect $pad_net
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    $buffer setSourceType TIMING
    set net $pad_net
  }
}

# Take out the tree builder's delay buffers
# They sit high in the tree, so each one makes a whole branch late. Padding
# at the group heads below does their work without raising the latest group.
set removed 0
foreach inst [expr {$parasitics eq "placement" ? [$block getInsts] : {}}] {
  if {![string match delaybuf_* [lindex [split [$inst getName] /] end]]} {
    continue
  }
  set upstream [[$inst findITerm A] getNet]
  set downstream [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$downstream getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $upstream
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $downstream
  incr removed
}
puts "balance_tree: $removed delay buffers of the tree builder removed"

# Split widely spread clock nets before padding (CLOCK_SPLIT_SPAN)
if {$parasitics eq "placement" && [info exists ::env(CLOCK_SPLIT_SPAN)] && $::env(CLOCK_SPLIT_SPAN) ne ""} {
  source [file join [file dirname [info script]] split_clock_nets.tcl]
  detailed_placement
}

# Offsets of the routed clock from the placement estimate (CLOCK_BALANCE_TRIAL_ROUTE)
# Routed clock nets take longer ways than the placement estimate assumes,
# and not alike: on r3 a branch that the estimate put among the earliest came
# 90 ps late at global route, after the padding had made it later still. On
# the placement estimate, the design is routed globally once, on trial, and
# each group's mean arrival on those routes less its mean on the estimate
# becomes the group's offset, which the padding below adds to the estimate.
# The trial routes are dropped; the global route step routes afresh.
proc group_means {groups} {
  set means [dict create]
  dict for {head arrivals} $groups {
    dict set means $head [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }
  return $means
}
set offsets [dict create]
if {$parasitics eq "placement" && [info exists ::env(CLOCK_BALANCE_TRIAL_ROUTE)] && $::env(CLOCK_BALANCE_TRIAL_ROUTE)} {
  if {[info exists ::env(PCR_LAYER_ADJUST_TCL)] && $::env(PCR_LAYER_ADJUST_TCL) ne ""} {
    source $::env(PCR_LAYER_ADJUST_TCL)
  }
  global_route -congestion_iterations 30
  estimate_parasitics -global_routing
  set routed [group_means [group_arrivals $block]]
  estimate_parasitics -placement
  set estimated [group_means [group_arrivals $block]]
  set spread {}
  dict for {head mean} $estimated {
    if {[dict exists $routed $head]} {
      set offset [expr {[dict get $routed $head] - $mean}]
      dict set offsets $head $offset
      lappend spread $offset
    }
  }
  set spread [lsort -real $spread]
  puts [format "balance_tree: trial route offsets of %d groups from %.1f to %.1f ps, median %.1f" \
    [llength $spread] [lindex $spread 0] [lindex $spread end] [lindex $spread [expr {[llength $spread] / 2}]]]
}

# Pad the early groups, a few rounds so that each chain settles
if {![info exists ::clock_pad_count]} {
  set ::clock_pad_count 0
}
set pads_before $::clock_pad_count
for {set round 1} {$round <= 5} {incr round} {
  estimate_parasitics -$parasitics
  report_worst_slack -min -digits 1
  set groups [group_arrivals $block]
  set group_mean [group_means $groups]
  dict for {head mean} $group_mean {
    if {[dict exists $offsets $head]} {
      dict set group_mean $head [expr {$mean + [dict get $offsets $head]}]
    }
  }
  set means [dict create]
  dict for {head mean} $group_mean {
    dict lappend means [lindex $head 0] $mean
  }
  if {$round == 1} {
    set targets [dict create]
    foreach port [lsort -unique [lmap head [dict keys $groups] {lindex $head 0}]] {
      set sorted [lsort -real [dict get $means $port]]
      set last [expr {[llength $sorted] - 1}]
      set index [expr {$last < 20 ? $last : int($target_quantile * $last)}]
      dict set targets $port [lindex $sorted $index]
    }
  }
  set pads {}
  dict for {head mean} $group_mean {
    set deficit [expr {[dict get $targets [lindex $head 0]] - $mean}]
    set count [expr {int(round($deficit / $stage_delay))}]
    if {$deficit > $tolerance && $count > 0} {
      lappend pads $head $count
    }
  }
  dict for {port target} $targets {
    set sorted [lsort -real [dict get $means $port]]
    puts [format "balance_tree: round %d, %s, %d groups, target %.1f ps, earliest %.1f, latest %.1f" \
      $round $port [llength $sorted] $target [lindex $sorted 0] [lindex $sorted end]]
  }
  puts "balance_tree: round $round, [expr {[llength $pads] / 2}] groups padded"
  if {[llength $pads] == 0} {
    break
  }

  # Add the pads, legalize them and route them when global routes exist
  if {$parasitics eq "global_routing"} {
    global_route -start_incremental
  }
  foreach {head count} $pads {
    pad_group $block $head $count $pad_master
  }
  detailed_placement
  if {$parasitics eq "global_routing"} {
    global_route -end_incremental
  }
}
puts "balance_tree: [expr {$::clock_pad_count - $pads_before}] pad buffers of [$pad_master getName] on $parasitics parasitics"
