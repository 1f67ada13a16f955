# Flat trees below the register clock gates

# The tree builder grows a binary tree with a buffer at each branch point
# below every gate, so a gate over a few hundred registers ended four or five
# buffers deep (the normalizer's write gate on r7: 129 ps between gate and
# leaf), and the padding then raised every other group to it. Each register
# gate's tree is built again here with one leaf level of clusters, and one
# middle level only where the clusters are too many for the gate to drive.
# The gate moves to the centre of the buffers it drives and is sized up.

set gate_leaf_master [[ord::get_db] findMaster $::env(CLOCK_GATE_TREE_CELL)]
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_TREE_GATE)]
set gate_leaf_span [expr {$::env(CLOCK_GATE_TREE_SPAN) * [$block getDbUnitsPerMicron]}]
set gate_leaf_size $::env(CLOCK_GATE_TREE_SIZE)
set gate_fanout $::env(CLOCK_GATE_TREE_FANOUT)
foreach master [list $gate_leaf_master $gate_master] name {CLOCK_GATE_TREE_CELL CLOCK_GATE_TREE_GATE} {
  if {$master eq "NULL"} {
    error "gate_trees: no master $::env($name)"
  }
}

# Group points by k-means until every group is within the span and the size
# Seeds are the farthest-point sequence from the first point, so the result
# does not depend on chance.
proc gate_groups {points span size} {
  set count [llength $points]
  for {set k [expr {max(1, ($count + $size - 1) / $size)}]} {$k <= $count} {incr k} {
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
        set centre [gate_centre $group]
        if {$centre ne [lindex $centres $c]} {
          lset centres $c $centre
          set moved 1
        }
      }
      if {!$moved} {
        break
      }
    }
    set fits 1
    foreach group $groups {
      if {[llength $group] > $size || ([llength $group] > 1 && [gate_span $group] > $span)} {
        set fits 0
      }
    }
    if {$fits} {
      set kept {}
      foreach group $groups {
        if {[llength $group] > 0} {
          lappend kept $group
        }
      }
      return $kept
    }
  }
  return [lmap point $points {list $point}]
}

# Halve a large point set along its longer side until every part fits
# This keeps the upper levels fast where k-means over hundreds of points is not.
proc gate_bisect {points span size} {
  if {[llength $points] <= $size && ([llength $points] < 2 || [gate_span $points] <= $span)} {
    return [list $points]
  }
  if {[llength $points] < 2} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $index $points]
  set parts [expr {max(2, ([llength $points] + $size - 1) / $size)}]
  set half [expr {(($parts + 1) / 2) * [llength $points] / $parts}]
  set half [expr {max(1, min([llength $points] - 1, $half))}]
  return [concat [gate_bisect [lrange $sorted 0 [expr {$half - 1}]] $span $size] \
    [gate_bisect [lrange $sorted $half end] $span $size]]
}

proc gate_centre {group} {
  set sx 0
  set sy 0
  foreach point $group {
    lassign $point - x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {round($sx / double([llength $group]))}] [expr {round($sy / double([llength $group]))}]]
}

proc gate_span {group} {
  set xs [lmap point $group {lindex $point 1}]
  set ys [lmap point $group {lindex $point 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# A clock pin's location, taken at its cell's origin as elsewhere in the tree scripts
proc gate_point {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  return [list $iterm $x $y]
}

# Drive each group from a new buffer on the parent net
proc gate_drive {block master groups parent {prefix clkgate}} {
  set buffers {}
  foreach group $groups {
    set name "${prefix}_[incr ::gate_tree_count]"
    while {[$block findInst $name] ne "NULL" || [$block findNet "${name}_net"] ne "NULL"} {
      set name "${prefix}_[incr ::gate_tree_count]"
    }
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach point $group {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation {*}[gate_centre $group]
    $buffer setPlacementStatus PLACED
    $buffer setSourceType TIMING
    lappend buffers [gate_point [$buffer findITerm A]]
  }
  return $buffers
}

if {![info exists ::gate_tree_count]} {
  set ::gate_tree_count 0
}
set rebuilt 0
set removed 0
set added 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gate_net [[$gate findITerm GCLK] getNet]
  if {$gate_net eq "NULL"} {
    continue
  }

  # Collect the sinks and the buffers below the gate
  set sinks {}
  set buffers {}
  set loads {}
  set memory 0
  set frontier [list $gate_net]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[$inst isBlock]} {
          set memory 1
        }
        set output [$inst findITerm Y]
        set master_name [[$inst getMaster] getName]
        if {[string match BUF* $master_name] && $output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend buffers $inst
          lappend next [$output getNet]
        } elseif {[regexp {^(BUF|INV)} $master_name] && ($output eq "NULL" || [$output getNet] eq "NULL")} {
          lappend loads $inst
        } else {
          lappend sinks $iterm
        }
      }
    }
    set frontier $next
  }
  if {$memory || [llength $buffers] == 0} {
    continue
  }

  # Take the old tree and its dummy loads out
  foreach load $loads {
    odb::dbInst_destroy $load
  }
  foreach buffer $buffers {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed
  }
  foreach iterm $sinks {
    if {[$iterm getNet] eq "NULL"} {
      $iterm connect $gate_net
    }
  }

  # Build the leaf level, and a middle level where the gate would drive too many
  set leaves [gate_groups [lmap iterm $sinks {gate_point $iterm}] $gate_leaf_span $gate_leaf_size]
  set tops [gate_drive $block $gate_leaf_master $leaves $gate_net]
  incr added [llength $tops]
  if {[llength $tops] > $gate_fanout} {
    set tops [gate_drive $block $gate_leaf_master \
      [gate_groups $tops [expr {2 * $gate_leaf_span}] $gate_fanout] $gate_net]
    incr added [llength $tops]
  }

  # Size the gate and put it among the buffers it drives
  $gate swapMaster $gate_master
  $gate setLocation {*}[gate_centre $tops]
  incr rebuilt
}
# Size a gate that drives another gate alike
# An outer gate of the small size drove the inner gate's larger clock pin at
# 74 ps of slew.
set outer 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || [$gate getMaster] eq $gate_master} {
    continue
  }
  set net [[$gate findITerm GCLK] getNet]
  foreach iterm [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
    if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      $gate swapMaster $gate_master
      incr outer
      break
    }
  }
}
puts "gate_trees: $outer gates that drive a gate sized to [$gate_master getName]"
puts "gate_trees: $rebuilt gate trees rebuilt, $removed buffers of the tree builder removed, $added buffers of [$gate_leaf_master getName] added"
