# Scan chains in clock-tree order

# The core_clk chains are stitched again on the built tree. In placement
# order, chain neighbours sit under different branches, and 5% OCV on up to
# 250 ps of unshared clock path sets their shift hold. The tree is walked
# depth first from clk through buffers, pads and clock gates. The registers
# that a net clocks directly stay together as one group, and at each net that
# group and the branches below are visited nearest first, measured from the
# last register to the nearest register of each. Neighbours then share their
# clock path down to one leaf buffer or gate, or at a leaf boundary down to
# their nearest common branch. The walk is cut into nine chains of equal
# length. No lockup latch is needed, because every chain stays on one clock
# and the skew left between neighbours is small enough for hold buffers.
# Chain 9 (apb_clk) stays as scan_stitch.tcl made it.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 9

# A port pin's centre
proc port_point {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    utl::error FLW 40 "scan_restitch: port $name is missing or unplaced"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

# Split a clock net's loads into scan flops and the nets of the branches below
proc clock_loads {net} {
  set flops {}
  set branches {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set output ""
    if {[string match SDFH* $cell] && $pin eq "CLK"} {
      lappend flops $inst
    } elseif {[string match ICG* $cell] && $pin eq "CLK"} {
      set output [$inst findITerm GCLK]
    } elseif {[regexp {^(BUF|INV|HB)} $cell] && $pin eq "A"} {
      set output [$inst findITerm Y]
    }
    if {$output ne "" && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend branches [$output getNet]
    }
  }
  set flops [lsort -command compare_names $flops]
  set branches [lsort -command compare_names $branches]
  return [list $flops $branches]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Collect the flop locations below a clock net, once per net
proc subtree_points {net} {
  set id [$net getId]
  if {[dict exists $::restitch_points $id]} {
    return [dict get $::restitch_points $id]
  }
  dict set ::restitch_points $id {}
  lassign [clock_loads $net] flops branches
  set points [lmap inst $flops {$inst getLocation}]
  foreach branch $branches {
    lappend points {*}[subtree_points $branch]
  }
  dict set ::restitch_points $id $points
  return $points
}

# Distance from the cursor to the nearest of some points
proc entry_distance {points} {
  lassign $::restitch_cursor cx cy
  set best ""
  foreach point $points {
    set distance [expr {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# Order flops by nearest neighbour from the cursor
proc nearest_path {flops} {
  set left {}
  foreach inst $flops {
    lappend left [list $inst {*}[$inst getLocation]]
  }
  set path {}
  while {[llength $left]} {
    lassign $::restitch_cursor cx cy
    set best 0
    set best_distance ""
    set index 0
    foreach point $left {
      set distance [expr {abs([lindex $point 1] - $cx) + abs([lindex $point 2] - $cy)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set point [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend path [lindex $point 0]
    set ::restitch_cursor [lrange $point 1 2]
  }
  return $path
}

# Walk one clock net: its own flops as a group, then each branch, nearest first
proc walk_net {net} {
  set id [$net getId]
  if {[dict exists $::restitch_walked $id]} {
    return
  }
  dict set ::restitch_walked $id 1
  lassign [clock_loads $net] flops branches
  set items {}
  if {[llength $flops]} {
    lappend items [list flops $flops [lmap inst $flops {$inst getLocation}]]
  }
  foreach branch $branches {
    set points [subtree_points $branch]
    if {[llength $points]} {
      lappend items [list branch $branch $points]
    }
  }
  while {[llength $items]} {
    set best 0
    set best_distance ""
    set index 0
    foreach item $items {
      set distance [entry_distance [lindex $item 2]]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $items $best] kind content
    set items [lreplace $items $best $best]
    if {$kind eq "flops"} {
      lappend ::restitch_order {*}[nearest_path $content]
    } else {
      walk_net $content
    }
  }
}

# Walk the core_clk tree from its port
set clock_net [[$block findBTerm clk] getNet]
if {$clock_net eq "NULL"} {
  utl::error FLW 41 "scan_restitch: port clk drives no net"
}
set ::restitch_points [dict create]
set ::restitch_walked [dict create]
set ::restitch_order {}
set ::restitch_cursor [port_point $block clk]
walk_net $clock_net
set order $::restitch_order
set total [llength $order]
puts "scan_restitch: $total scan flops on the core_clk tree"

# Check that every other scan flop is on the apb_clk tree
set apb_net [[$block findBTerm pclk] getNet]
set ::restitch_order {}
set ::restitch_walked [dict create]
if {$apb_net ne "NULL"} {
  walk_net $apb_net
}
set apb_total [llength $::restitch_order]
set scan_total 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_total
  }
}
if {$total + $apb_total != $scan_total || [llength [lsort -unique $order]] != $total} {
  utl::error FLW 42 "scan_restitch: $total core_clk and $apb_total apb_clk scan flops found on the trees, $scan_total in the design"
}
if {$total < $chain_count} {
  utl::error FLW 43 "scan_restitch: only $total core_clk scan flops"
}

# Find what drives a pin's net, through buffers, as a flop or a port
proc scan_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] {*}[port_point [ord::get_db_block] [$bterm getName]]]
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
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return [list [$driver getName] {*}[$driver getLocation]]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc same_leaf {name inst} {
  set source [[ord::get_db_block] findInst $name]
  return [expr {$source ne "NULL" && [[$source findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]}]
}

# Record each flop's scan source and the chain wire before the change
set old_source [dict create]
set old_wire 0
set old_shared 0
foreach inst $order {
  set source [scan_source [$inst findITerm SI]]
  dict set old_source [$inst getName] [lindex $source 0]
  incr old_shared [same_leaf [lindex $source 0] $inst]
  if {$source ne ""} {
    set old_wire [expr {$old_wire + [distance [lrange $source 1 2] [$inst getLocation]]}]
  }
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set buffer [$block findInst "scan_out_buffer_$chain"]
  if {$buffer eq "NULL"} {
    utl::error FLW 44 "scan_restitch: scan_out_buffer_$chain is missing"
  }
  set source [scan_source [$buffer findITerm A]]
  if {$source ne ""} {
    set old_wire [expr {$old_wire + [distance [lrange $source 1 2] [port_point $block "scan_out\[$chain\]"]]}]
  }
}

# Cut the walk into nine segments of equal length
set segments {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {($chain * $total) / $chain_count}]
  set last [expr {(($chain + 1) * $total) / $chain_count - 1}]
  set segment [lrange $order $first $last]
  set sx 0
  foreach inst $segment {
    set sx [expr {$sx + [lindex [$inst getLocation] 0]}]
  }
  lappend segments [list [expr {$sx / [llength $segment]}] $segment]
}

# Give the segments to the ports west to east, each turned to its nearer end
set ports {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_point [port_point $block "scan_in\[$chain\]"]
  set out_point [port_point $block "scan_out\[$chain\]"]
  lappend ports [list [expr {([lindex $in_point 0] + [lindex $out_point 0]) / 2}] $chain $in_point $out_point]
}
set ports [lsort -real -index 0 $ports]
set segments [lsort -real -index 0 $segments]
set chains [lrepeat $chain_count {}]
foreach port $ports segment $segments {
  lassign $port - chain in_point out_point
  set flops [lindex $segment 1]
  set forward [expr {[distance $in_point [[lindex $flops 0] getLocation]]
    + [distance [[lindex $flops end] getLocation] $out_point]}]
  set backward [expr {[distance $in_point [[lindex $flops end] getLocation]]
    + [distance [[lindex $flops 0] getLocation] $out_point]}]
  if {$backward < $forward} {
    set flops [lreverse $flops]
  }
  lset chains $chain $flops
}

# Keep synchronizer stages off the end of every chain
# A chain that ends on a synchronizer would make that stage's output a scan
# port, which the crossing check rejects. The last plain flop takes its place.
set sync_patterns {*stage1_q* *stage2_q*}
proc is_sync {inst patterns} {
  foreach pattern $patterns {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lindex $chains $chain]
  set end [expr {[llength $flops] - 1}]
  if {![is_sync [lindex $flops $end] $sync_patterns]} {
    continue
  }
  for {set k [expr {$end - 1}]} {$k >= 0} {incr k -1} {
    if {![is_sync [lindex $flops $k] $sync_patterns]} {
      set plain [lindex $flops $k]
      set flops [lreplace $flops $k $k]
      lappend flops $plain
      lset chains $chain $flops
      break
    }
  }
}

# Buffer and repeat long scan wires
# A chain now runs from the south edge into one region of the tree, so a port
# wire can reach 300 um, and where the walk leaves one branch for the next a
# hop can exceed 100 um. A flop's QN is a functional net, so a scan wire that
# leaves it for more than 20 um starts at a BUFx4 beside the flop, and every
# scan wire longer than SCAN_WIRE_REACH gets BUFx4 repeaters at equal steps
# along an L from its source to its load, to keep its slew well inside the
# 320 ps limit.
set reach [expr {$::env(SCAN_WIRE_REACH) * $dbu}]
set tap_distance [expr {20 * $dbu}]
set repeater_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
proc add_buffer {block master name input point} {
  if {[$block findInst $name] ne "NULL" || [$block findNet "${name}_net"] ne "NULL"} {
    utl::error FLW 45 "scan_restitch: $name exists already"
  }
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set core [$block getCoreArea]
  set x [expr {min(max(int([lindex $point 0]), [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(int([lindex $point 1]), [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setSourceType TIMING
  incr ::restitch_buffers
  return $output
}
proc repeat_wire {block master name net from to reach} {
  lassign $from x0 y0
  lassign $to x1 y1
  set dx [expr {$x1 - $x0}]
  set dy [expr {$y1 - $y0}]
  set length [expr {abs($dx) + abs($dy)}]
  set pieces [expr {int(ceil($length / double($reach)))}]
  for {set step 1} {$step < $pieces} {incr step} {
    set along [expr {$length * $step / double($pieces)}]
    if {$along <= abs($dx)} {
      set point [list [expr {$x0 + ($dx < 0 ? -$along : $along)}] $y0]
    } else {
      set rest [expr {$along - abs($dx)}]
      set point [list $x1 [expr {$y0 + ($dy < 0 ? -$rest : $rest)}]]
    }
    set net [add_buffer $block $master "${name}_$step" $net $point]
  }
  return $net
}
set ::restitch_buffers 0

# Stitch each chain from scan_in[i] to scan_out[i]
set freed {}
set changed 0
set new_wire 0
set new_shared 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lindex $chains $chain]
  set scan_in_name "scan_in\[$chain\]"
  set scan_out_name "scan_out\[$chain\]"
  set in_point [port_point $block $scan_in_name]
  set out_point [port_point $block $scan_out_name]
  set scan_in_port [$block findBTerm $scan_in_name]
  set scan_in_net [$scan_in_port getNet]
  if {$scan_in_net eq "NULL"} {
    set scan_in_net [odb::dbNet_create $block $scan_in_name]
    $scan_in_port connect $scan_in_net
  }

  # Repeat the scan_in wire
  set first_point [[lindex $flops 0] getLocation]
  set previous [repeat_wire $block $repeater_master "scan_in_repeater_$chain" $scan_in_net $in_point $first_point $reach]
  set previous_name $scan_in_name
  set previous_point $in_point

  # Chain the flops, SI from the previous QN
  set position 0
  foreach inst $flops {
    set point [$inst getLocation]
    set new_wire [expr {$new_wire + [distance $previous_point $point]}]
    if {$position > 0 && [distance $previous_point $point] > $tap_distance} {
      set previous [add_buffer $block $repeater_master "scan_tap_${chain}_$position" $previous $previous_point]
      set previous [repeat_wire $block $repeater_master "scan_repeater_${chain}_$position" $previous $previous_point $point $reach]
    }
    incr position
    if {[dict get $old_source [$inst getName]] ne $previous_name} {
      incr changed
    }
    incr new_shared [same_leaf $previous_name $inst]
    set si [$inst findITerm SI]
    set old [$si getNet]
    if {$old ne $previous} {
      if {$old ne "NULL"} {
        $si disconnect
        lappend freed [$old getName]
      }
      $si connect $previous
    }
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_qn"]
      $qn connect $previous
    }
    set previous_name [$inst getName]
    set previous_point $point
  }
  set out_length [distance $previous_point $out_point]
  set new_wire [expr {$new_wire + $out_length}]

  # Tap the last QN and repeat the scan_out wire
  if {$out_length > $tap_distance} {
    set previous [add_buffer $block $repeater_master "scan_out_tap_$chain" $previous $previous_point]
    set previous [repeat_wire $block $repeater_master "scan_out_repeater_$chain" $previous $previous_point $out_point $reach]
  }
  set port_input [[$block findInst "scan_out_buffer_$chain"] findITerm A]
  set old [$port_input getNet]
  if {$old ne $previous} {
    if {$old ne "NULL"} {
      $port_input disconnect
      lappend freed [$old getName]
    }
    $port_input connect $previous
  }
  puts [format "scan_restitch: chain %d, %d flops, from %s to %s, port wires %.1f and %.1f um" \
    $chain [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName] \
    [expr {[distance $in_point $first_point] / double($dbu)}] [expr {$out_length / double($dbu)}]]
}

# Remove buffers, ties and nets left without a load
# Placement repair may have buffered the old scan wires, so a freed net can
# be the output of a buffer whose input net is then freed in turn.
set removed_cells 0
set removed_nets 0
while {[llength $freed]} {
  set net [$block findNet [lindex $freed 0]]
  set freed [lrange $freed 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  if {$driver ne ""} {
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $cell]} {
      set input [[$inst findITerm A] getNet]
      if {$input ne "NULL"} {
        lappend freed [$input getName]
      }
      odb::dbInst_destroy $inst
      incr removed_cells
    } elseif {[string match TIE* $cell]} {
      odb::dbInst_destroy $inst
      incr removed_cells
    } else {
      $driver disconnect
    }
  }
  odb::dbNet_destroy $net
  incr removed_nets
}

# Report the new chains
set lengths [lmap flops $chains {llength $flops}]
puts "scan_restitch: chain lengths [join $lengths {, }]"
puts "scan_restitch: $changed of $total SI connections changed, $::restitch_buffers scan wire buffers added"
puts "scan_restitch: $removed_cells cells and $removed_nets nets left without a load removed"
puts "scan_restitch: SI pairs on one leaf clock net, $old_shared before, $new_shared after"
puts [format "scan_restitch: core_clk scan wire %.0f um before, %.0f um after (Manhattan, cell origins)" \
  [expr {$old_wire / double($dbu)}] [expr {$new_wire / double($dbu)}]]
