# Clock arrival balancing

# The tree builder balances the clock gates' branches against the register
# branches only coarsely, which left 100 ps of skew on placement parasitics.
# Each early group of sinks gets a short chain of buffers: behind the clock
# gate for a gated group, ahead of the leaf buffer for free registers. The
# target is a high quantile of the group means, or the latest group on a
# clock of fewer than 21 groups, and for a memory gate the mean of the
# registers that read and write its memory. Groups later than their target
# are left alone, so the insertion delay does not grow. The script runs after
# the tree on placement parasitics, and again after global routing on its
# own parasitics (CLOCK_BALANCE_PARASITICS), where new pads are routed at once.

set block [ord::get_db_block]
set pad_master [[ord::get_db] findMaster $::env(CLOCK_PAD_CELL)]
set target_quantile $::env(CLOCK_BALANCE_QUANTILE)
set tolerance $::env(CLOCK_BALANCE_TOLERANCE)
set stage_delay $::env(CLOCK_PAD_DELAY)
set parasitics [expr {[info exists ::env(CLOCK_BALANCE_PARASITICS)] ? $::env(CLOCK_BALANCE_PARASITICS) : "placement"}]

# The last pad behind a gate drives the gate's whole net, so it takes the
# gate tree's buffer where one is set
set ::gate_pad_master $pad_master
if {[info exists ::env(CLOCK_GATE_TREE_CELL)] && $::env(CLOCK_GATE_TREE_CELL) ne ""} {
  set ::gate_pad_master [[ord::get_db] findMaster $::env(CLOCK_GATE_TREE_CELL)]
}

# Find the clock port and the cell that heads a sink's group
# The nearest clock gate above a sink heads its group, so that pads behind
# an outer gate never stand ahead of an inner one. A free register's group
# is its leaf buffer.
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
    if {$head eq "" || ($input_name eq "CLK" && [lindex $head 1] ne "CLK")} {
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

# Put a chain of pad buffers on a group's head
proc pad_group {block head count master} {
  lassign $head port inst pin_name
  set location [$inst getLocation]
  set chain {}
  for {set index 0} {$index < $count} {incr index} {
    set name "clkpad_[incr ::clock_pad_count]"
    while {[$block findInst $name] ne "NULL" || [$block findNet "${name}_net"] ne "NULL"} {
      set name "clkpad_[incr ::clock_pad_count]"
    }
    set buffer [odb::dbInst_create $block [expr {$index == $count - 1 && $pin_name eq "CLK" ? $::gate_pad_master : $master}] $name]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    $buffer setSourceType TIMING
    set pad_net [odb::dbNet_create $block "${name}_net"]
    $pad_net setSigType CLOCK
    lappend chain $buffer $pad_net
  }

  # Hang the gate's loads from the last pad
  # A gate's pads go between its output and that net's loads, because pads
  # ahead of the gate would toggle while its group is gated off.
  if {$pin_name eq "CLK"} {
    set output [$inst findITerm GCLK]
    set loads [$output getNet]
    $output disconnect
    foreach {buffer pad_net} $chain {
      $output connect $pad_net
      [$buffer findITerm A] connect $pad_net
      set output [$buffer findITerm Y]
    }
    $output connect $loads
    return
  }

  # Drive the leaf buffer from the last pad
  # Free registers have no gate to stop their pads, and ahead of the leaf
  # buffer each pad drives a single input.
  set input [$inst findITerm $pin_name]
  set net [$input getNet]
  $input disconnect
  foreach {buffer pad_net} $chain {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $pad_net
    set net $pad_net
  }
  $input connect $net
}

# Count the pads whose chain ends on a clock gate's input
proc pads_ahead_of_gates {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {![string match clkpad_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    for {set depth 0} {$depth < 48 && $net ne "NULL"} {incr depth} {
      set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
      set next [lindex $loads 0]
      if {[llength $loads] != 1 || ![string match clkpad_* [[$next getInst] getName]]} {
        break
      }
      set net [[[$next getInst] findITerm Y] getNet]
    }
    foreach iterm [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
      if {[string match ICG* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr count
        break
      }
    }
  }
  return $count
}

# Find the registers that read and write each gated memory
# A memory gate is padded only up to these registers' mean arrival, because
# the memory exchanges data with them alone. The clock-wide target made
# memories late, which raised the hold needed at every memory input.
proc memory_registers {block} {
  set memories [dict create]
  foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm clk]
    if {![[$inst getMaster] isBlock] || $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set head [group_head $clock_pin]
    if {[lindex $head 2] ne "CLK"} {
      continue
    }
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {$iterm eq $clock_pin || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if {[$iterm isInputSignal]} {
        lappend inputs $pin
      } elseif {[$iterm isOutputSignal]} {
        lappend outputs $pin
      }
    }
    set pins {}
    if {[llength $inputs]} {
      lappend pins {*}[get_fanin -to $inputs -startpoints_only -flat]
    }
    if {[llength $outputs]} {
      lappend pins {*}[get_fanout -from $outputs -endpoints_only -flat]
    }
    set registers [dict create]
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      set register [$iterm getInst]
      set master_name [[$register getMaster] getName]
      if {![string match SDFH* $master_name] && ![string match DFF* $master_name]} {
        continue
      }
      set register_clock [$register findITerm CLK]
      set register_head [group_head $register_clock]
      if {[lindex $register_head 0] eq [lindex $head 0]} {
        dict set registers [$register getName] [list [get_pins [$register getName]/CLK] $register_head]
      }
    }
    if {[dict size $registers] == 0} {
      error "balance_tree: no register on the clock of [$inst getName] reads or writes it"
    }
    dict set memories $head [list [$inst getName] [dict values $registers]]
  }
  return $memories
}

# Mean arrival of a memory's registers, each with its group's offset
proc register_mean {registers offsets} {
  set total 0.0
  foreach register $registers {
    lassign $register pin head
    set offset [expr {[dict exists $offsets $head] ? [dict get $offsets $head] : 0.0}]
    set total [expr {$total + [get_property $pin arrival_max_rise] + $offset}]
  }
  return [expr {$total / [llength $registers]}]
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

# Build the register gates' trees again, flat (CLOCK_GATE_TREE_CELL)
if {$parasitics eq "placement" && [info exists ::env(CLOCK_GATE_TREE_CELL)] && $::env(CLOCK_GATE_TREE_CELL) ne ""} {
  source [file join [file dirname [info script]] gate_trees.tcl]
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
set added [dict create "free registers" 0 "register gates" 0 "memory gates" 0]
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
    set memories [memory_registers $block]
  }

  # Take each memory's target from its registers as they stand this round
  # Their own pads raise them, so a target fixed in the first round would
  # leave the memory early by that much.
  set memory_targets [dict create]
  dict for {head memory} $memories {
    lassign $memory name registers
    dict set memory_targets $head [register_mean $registers $offsets]
  }

  set pads {}
  dict for {head mean} $group_mean {
    if {[dict exists $memory_targets $head]} {
      set target [dict get $memory_targets $head]
    } else {
      set target [dict get $targets [lindex $head 0]]
    }
    set deficit [expr {$target - $mean}]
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
  if {$round == 1 || [llength $pads] == 0} {
    dict for {head memory} $memories {
      lassign $memory name registers
      puts [format "balance_tree: round %d, memory %s, clock %.1f ps, %d registers at %.1f ps" $round $name \
        [dict get $group_mean $head] [llength $registers] [dict get $memory_targets $head]]
    }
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
    if {[dict exists $memories $head]} {
      dict incr added "memory gates" $count
    } elseif {[lindex $head 2] eq "CLK"} {
      dict incr added "register gates" $count
    } else {
      dict incr added "free registers" $count
    }
  }
  detailed_placement
  if {$parasitics eq "global_routing"} {
    global_route -end_incremental
  }
}
# Keep each group's last figure, the estimate plus its trial-route offset,
# so that the routed repair can print it beside the flow's extraction
if {$parasitics eq "placement" && [info exists ::env(RESULTS_DIR)]} {
  set channel [open $::env(RESULTS_DIR)/4_1_balance.txt w]
  puts $channel "# group sinks estimate offset figure (ps); written by flow/cts/balance_tree.tcl"
  estimate_parasitics -placement
  set last_groups [group_arrivals $block]
  dict for {head mean} [group_means $last_groups] {
    set offset [expr {[dict exists $offsets $head] ? [dict get $offsets $head] : 0.0}]
    puts $channel [format "%s:%s %d %.2f %.2f %.2f" [lindex $head 0] [[lindex $head 1] getName] \
      [llength [dict get $last_groups $head]] $mean $offset [expr {$mean + $offset}]]
  }
  close $channel
}
puts [format "balance_tree: %d pad buffers of %s on %s parasitics, %d for free registers, %d behind register gates, %d behind memory gates" \
  [tcl::mathop::+ {*}[dict values $added]] [$pad_master getName] $parasitics \
  [dict get $added "free registers"] [dict get $added "register gates"] [dict get $added "memory gates"]]

# Fail on any pad ahead of a clock gate
set ahead [pads_ahead_of_gates $block]
puts "balance_tree: $ahead pad buffers ahead of a clock gate"
if {$ahead > 0} {
  error "balance_tree: $ahead pad buffers stand ahead of clock gates"
}
