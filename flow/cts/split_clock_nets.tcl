# Widely spread clock nets split by location

# The tree builder drives each cluster of clock gates from a branch of its
# top tree, and on r3 two of those branch nets had sinks spread over 110 by
# 100 um on 350 um of wire. Routed, such a net's far sinks came 100 ps after
# its near ones at 315 ps of slew, while the placement estimate had put them
# 25 ps apart, so the balance made on that estimate fell apart at global
# route. This step splits every clock net whose sinks spread wider than
# CLOCK_SPLIT_SPAN (half perimeter of their box): the sinks are grouped by
# location into groups no wider than that, and each group gets a buffer of
# CLOCK_SPLIT_CELL at its centre. Every sink of a split net gets a buffer,
# so the net's sinks stay at one depth, and the driver's net then carries a
# few buffer inputs instead of the whole load. balance_tree.tcl sources it
# after removing the tree builder's delay buffers and before padding, so the
# padding is made on short, well-estimated wires.

set block [ord::get_db_block]
set split_master [[ord::get_db] findMaster $::env(CLOCK_SPLIT_CELL)]
set split_span [expr {$::env(CLOCK_SPLIT_SPAN) * [$block getDbUnitsPerMicron]}]
if {$split_master eq "NULL"} {
  error "split_clock_nets: no master $::env(CLOCK_SPLIT_CELL)"
}

# A clock net's driver and sinks with their locations
proc split_pins {net} {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    if {[$iterm isOutputSignal]} {
      set driver [list $iterm $x $y]
    } elseif {[$iterm isInputSignal]} {
      lappend sinks [list $iterm $x $y]
    }
  }
  return [list $driver $sinks]
}

proc split_span_of {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Group points by k-means, k rising until every group is within the width
# Seeds are the farthest-point sequence from the first point, so the result
# does not depend on chance.
proc split_groups {points width} {
  set count [llength $points]
  for {set k 2} {$k <= $count} {incr k} {
    set centres [list [lrange [lindex $points 0] 1 2]]
    while {[llength $centres] < $k} {
      set best ""
      set best_distance -1
      foreach point $points {
        lassign $point - x y
        set nearest 1e18
        foreach centre $centres {
          lassign $centre cx cy
          set nearest [expr {min($nearest, abs($x - $cx) + abs($y - $cy))}]
        }
        if {$nearest > $best_distance} {
          set best_distance $nearest
          set best [list $x $y]
        }
      }
      lappend centres $best
    }
    for {set round 0} {$round < 20} {incr round} {
      set groups [lrepeat $k {}]
      foreach point $points {
        lassign $point - x y
        set nearest 1e18
        set index 0
        for {set c 0} {$c < $k} {incr c} {
          lassign [lindex $centres $c] cx cy
          set distance [expr {abs($x - $cx) + abs($y - $cy)}]
          if {$distance < $nearest} {
            set nearest $distance
            set index $c
          }
        }
        lset groups $index [concat [lindex $groups $index] [list $point]]
      }
      set moved 0
      for {set c 0} {$c < $k} {incr c} {
        set group [lindex $groups $c]
        if {[llength $group] == 0} {
          continue
        }
        set sx 0
        set sy 0
        foreach point $group {
          lassign $point - x y
          set sx [expr {$sx + $x}]
          set sy [expr {$sy + $y}]
        }
        set centre [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
        if {$centre ne [lindex $centres $c]} {
          lset centres $c $centre
          set moved 1
        }
      }
      if {!$moved} {
        break
      }
    }
    set wide 0
    foreach group $groups {
      set xs [lmap point $group {lindex $point 1}]
      set ys [lmap point $group {lindex $point 2}]
      if {[llength $group] > 1 && ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
          + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) > $width} {
        set wide 1
      }
    }
    if {!$wide} {
      break
    }
  }
  return [lmap group $groups {expr {[llength $group] ? $group : [continue]}}]
}

# Put a buffer at each group's centre, driving that group
proc split_net {block net master width} {
  lassign [split_pins $net] driver sinks
  set groups [split_groups $sinks $width]
  foreach group $groups {
    set name "clksplit_[incr ::clock_split_count]"
    while {[$block findInst $name] ne "NULL" || [$block findNet "${name}_net"] ne "NULL"} {
      set name "clksplit_[incr ::clock_split_count]"
    }
    set sx 0
    set sy 0
    foreach point $group {
      lassign $point - x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set buffer [odb::dbInst_create $block $master $name]
    set group_net [odb::dbNet_create $block "${name}_net"]
    $group_net setSigType CLOCK
    foreach point $group {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $group_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $group_net
    $buffer setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
    $buffer setPlacementStatus PLACED
    $buffer setSourceType TIMING
  }
  return [llength $groups]
}

# Split every clock net whose sinks spread too wide
# A net of two or three sinks is a trunk branch, whose wires a split would
# not shorten.
# The list of nets is taken before the split, so the new group nets, each
# within the span, are not visited.
set ::clock_split_count 0
set split_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  lassign [split_pins $net] driver sinks
  if {$driver eq "" || [llength $sinks] < 4} {
    continue
  }
  set span [split_span_of $sinks]
  if {$span <= $split_span} {
    continue
  }
  set groups [split_net $block $net $split_master $split_span]
  puts [format "split_clock_nets: %s spread %.1f um over %d sinks, now %d group buffers" \
    [$net getName] [expr {$span / double([$block getDbUnitsPerMicron])}] [llength $sinks] $groups]
  incr split_nets
}
puts "split_clock_nets: $split_nets nets split, $::clock_split_count buffers of [$split_master getName]"

# Hand each sink to the nearest buffer among its driver's siblings
# The gate clusters reach 40 um, and a leaf buffer stands at its cluster's
# centre, so a gate at the cluster's edge can sit far from its buffer and
# near a sibling of it. On r6 the egress flight gate sat 30 um west of its
# leaf buffer and 17 um from a sibling buffer of the same parent; its leaf
# net routed at 26 fF, a pad came ahead of the gate, and its twenty registers
# came last at 385 ps against 359 ps at the 99th percentile. Siblings carry
# the same clock at the same depth, so a sink that stands more than
# CLOCK_REHOME_GAIN nearer to a sibling than to its own buffer is moved to
# the sibling's net. Every buffer keeps at least one sink.
set rehomed 0
set rehome_nets [expr {[info exists ::env(CLOCK_REHOME_GAIN)] && $::env(CLOCK_REHOME_GAIN) ne "" ? [$block getNets] : {}}]
if {[llength $rehome_nets]} {
  set rehome_gain [expr {$::env(CLOCK_REHOME_GAIN) * [$block getDbUnitsPerMicron]}]
}
foreach parent $rehome_nets {
  if {[$parent getSigType] ne "CLOCK"} {
    continue
  }

  # Collect the buffers that the parent net drives, with their own nets
  set buffers {}
  foreach iterm [$parent getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend buffers [list [$output getNet] $x $y]
  }
  if {[llength $buffers] < 2} {
    continue
  }

  # Move sinks that stand clearly nearer to a sibling
  foreach own $buffers {
    lassign $own net bx by
    set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set left [llength $sinks]
    foreach iterm $sinks {
      if {$left <= 1} {
        break
      }
      lassign [[$iterm getInst] getLocation] x y
      set own_distance [expr {abs($x - $bx) + abs($y - $by)}]
      set best ""
      set best_distance $own_distance
      foreach sibling $buffers {
        lassign $sibling sibling_net sx sy
        if {$sibling_net eq $net} {
          continue
        }
        set distance [expr {abs($x - $sx) + abs($y - $sy)}]
        if {$distance < $best_distance} {
          set best $sibling_net
          set best_distance $distance
        }
      }
      if {$best eq "" || $own_distance - $best_distance <= $rehome_gain} {
        continue
      }
      $iterm disconnect
      $iterm connect $best
      incr left -1
      incr rehomed
      puts [format "split_clock_nets: %s/%s moved from %s to %s, %.1f um nearer" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName] [$best getName] \
        [expr {($own_distance - $best_distance) / double([$block getDbUnitsPerMicron])}]]
    }
  }
}
if {[llength $rehome_nets]} {
  puts "split_clock_nets: $rehomed clock sinks moved to a nearer sibling buffer"
}

# Move each clock buffer that stands far from its sinks to their centre
# The tree builder places a leaf buffer at a point of its top tree, not at the
# cluster that it drives: on r5's first tree a buffer of the normalizer's
# write gate stood 27 um from its twelve registers, and that net came last
# at global route with 105 ps of slew. A buffer that drives four sinks or
# more, more than CLOCK_CENTRE_DISTANCE from their centre, is moved there;
# its input net then carries the long wire to one load. It runs only when
# CLOCK_CENTRE_DISTANCE is set, and the flow leaves it unset: in trial t1
# (runs/r5_clock_tree.rst) it mended that net, but another leaf net of the
# same gate came last instead, and the sinks spread 84 ps at global route.
set centred 0
set centre_nets [expr {[info exists ::env(CLOCK_CENTRE_DISTANCE)] && $::env(CLOCK_CENTRE_DISTANCE) ne "" ? [$block getNets] : {}}]
if {[llength $centre_nets]} {
  set centre_distance [expr {$::env(CLOCK_CENTRE_DISTANCE) * [$block getDbUnitsPerMicron]}]
}
foreach net $centre_nets {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set sx 0
  set sy 0
  set count 0
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2}]
      set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$driver eq "" || $count < 4 || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set box [$driver getBBox]
  set cx [expr {$sx / $count}]
  set cy [expr {$sy / $count}]
  set distance [expr {abs($cx - ([$box xMin] + [$box xMax]) / 2) + abs($cy - ([$box yMin] + [$box yMax]) / 2)}]
  if {$distance <= $centre_distance} {
    continue
  }
  $driver setLocation [expr {$cx - [$box getDX] / 2}] [expr {$cy - [$box getDY] / 2}]
  puts [format "split_clock_nets: %s moved %.1f um to the centre of its %d sinks" \
    [$driver getName] [expr {$distance / double([$block getDbUnitsPerMicron])}] $count]
  incr centred
}
if {[llength $centre_nets]} {
  puts "split_clock_nets: $centred clock buffers moved to their sinks"
}
