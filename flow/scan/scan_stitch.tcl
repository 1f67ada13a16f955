# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trace a clock pin back to its port through gates and buffers
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Sort the scan flops by clock domain
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  switch [clock_port [$inst findITerm CLK]] {
    clk { lappend core_flops $inst }
    pclk { lappend apb_flops $inst }
    default { utl::error FLW 20 "scan_stitch: [$inst getName] is clocked by neither clk nor pclk" }
  }
}
puts "scan_stitch: [llength $core_flops] core_clk flops, [llength $apb_flops] apb_clk flops"

# Place the cells first when the flow has not
set unplaced 0
foreach inst [concat $core_flops $apb_flops] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  puts "scan_stitch: $unplaced flops unplaced, running global placement to order the chains"
  global_placement -skip_io -density $::env(PLACE_DENSITY)
}

# Order one chain's flops along a U through its strip
# The chain climbs the west half of the strip in serpentine bands of 5.4 um
# and comes back down the east half, so that both of its ends lie near the
# scan ports on the south edge.
proc order_chain {flops dbu} {
  set points {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend points [list $inst $x $y]
  }
  set points [lsort -integer -index 1 $points]
  set half [expr {[llength $points] / 2}]
  set band [expr {round(5.4 * $dbu)}]
  set ordered {}
  foreach side {west east} {
    if {$side eq "west"} {
      set part [lrange $points 0 [expr {$half - 1}]]
    } else {
      set part [lrange $points $half end]
    }
    set rows [dict create]
    foreach point $part {
      dict lappend rows [expr {[lindex $point 2] / $band}] $point
    }
    set keys [lsort -integer [dict keys $rows]]
    if {$side eq "east"} {
      set keys [lreverse $keys]
    }
    set forward [expr {$side eq "west"}]
    foreach key $keys {
      set row [lsort -integer -index 1 [dict get $rows $key]]
      if {!$forward} {
        set row [lreverse $row]
      }
      foreach point $row {
        lappend ordered [lindex $point 0]
      }
      set forward [expr {!$forward}]
    }
  }
  return $ordered
}

# Split core_clk into nine strips of equal count, west to east
set core_points {}
foreach inst $core_flops {
  lappend core_points [list $inst [lindex [$inst getLocation] 0]]
}
set core_points [lsort -integer -index 1 $core_points]
set chains {}
set total [llength $core_points]
for {set chain 0} {$chain < 9} {incr chain} {
  set first [expr {($chain * $total) / 9}]
  set last [expr {(($chain + 1) * $total) / 9 - 1}]
  set strip {}
  foreach point [lrange $core_points $first $last] {
    lappend strip [lindex $point 0]
  }
  lappend chains [order_chain $strip $dbu]
}
lappend chains [order_chain $apb_flops $dbu]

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
for {set chain 0} {$chain < 10} {incr chain} {
  set order [lindex $chains $chain]
  set end [expr {[llength $order] - 1}]
  if {![is_sync [lindex $order $end] $sync_patterns]} {
    continue
  }
  for {set k [expr {$end - 1}]} {$k >= 0} {incr k -1} {
    if {![is_sync [lindex $order $k] $sync_patterns]} {
      set plain [lindex $order $k]
      set order [lreplace $order $k $k]
      lappend order $plain
      lset chains $chain $order
      break
    }
  }
}

# Connect a port bit to a net, freeing it from any tie cell
proc attach_port {block name net} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 21 "scan_stitch: port $name is missing"
  }
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
  }
  $bterm connect $net
  return $old
}

# Drive a scan output port through its own buffer beside the pin
# The last flop of a chain also feeds the core, so the port gets a buffer of
# its own rather than a share of a functional net.
proc buffer_port {block chain net} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master "scan_out_buffer_$chain"]
  set port_net [odb::dbNet_create $block "scan_out_drive_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin_box xCenter], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$pin_box yCenter], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $port_net
}

# Remove tie cells that drive nothing any more
proc remove_idle_ties {block nets} {
  foreach net $nets {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    set ties {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
}

# Stitch each chain from scan_in[i] to scan_out[i]
set freed {}
for {set chain 0} {$chain < 10} {incr chain} {
  set order [lindex $chains $chain]
  set scan_in_port [$block findBTerm "scan_in\[$chain\]"]
  set scan_in_net [$scan_in_port getNet]
  if {$scan_in_net eq "NULL"} {
    set scan_in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in_port connect $scan_in_net
  }
  set previous $scan_in_net
  set length 0
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_qn"]
      $qn connect $previous
    }
    incr length
  }
  lappend freed [attach_port $block "scan_out\[$chain\]" [buffer_port $block $chain $previous]]
  set domain [expr {$chain < 9 ? "core_clk" : "apb_clk"}]
  puts [format "scan_stitch: chain %d on %s, %d flops, from %s to %s" $chain $domain $length \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}

# Put every clock gate's test enable on scan_en
set scan_en [[$block findBTerm scan_en] getNet]
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set se [$inst findITerm SE]
  set old [$se getNet]
  if {$old ne $scan_en} {
    $se disconnect
    $se connect $scan_en
    lappend freed $old
  }
  incr gates
}
remove_idle_ties $block [lsort -unique $freed]
puts "scan_stitch: $gates clock gates take SE from scan_en"
