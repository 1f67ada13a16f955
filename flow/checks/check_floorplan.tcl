# Floorplan and scan check

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set misses 0
proc judge {ok figure} {
  if {$ok} {
    puts "check_floorplan: pass  $figure"
  } else {
    puts "check_floorplan: MISS  $figure"
    incr ::misses
  }
}

# Read the placed design
set placed_file [env_or CHECK_ODB $::env(RESULTS_DIR)/3_3_place_gp.odb]
set synth_file [env_or CHECK_SYNTH_ODB $::env(RESULTS_DIR)/1_synth.odb]
foreach file [list $placed_file $synth_file] {
  if {![file readable $file]} {
    puts "check_floorplan: MISS  cannot read $file"
    exit 1
  }
}
puts "check_floorplan: reading $placed_file"
read_db $placed_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Check the die's aspect ratio
set aspect [expr {$die_width / $die_height}]
judge [expr {abs($aspect / 1.4 - 1.0) <= 0.01}] \
  [format "die %.3f x %.3f um, aspect %.4f : 1 (1.4 within 1%%)" $die_width $die_height $aspect]

# Check the utilization at the floorplan
# Cells are the synthesized netlist's, before scan, taps and repair.
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $synth_file
set cell_area 0.0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
}
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / ($dbu * $dbu)}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
judge [expr {abs($utilization - 48.0) <= 2.0}] \
  [format "utilization at the floorplan %.2f%% ((%.1f + %.1f) / %.1f um2, 48 within 2 points)" \
    $utilization $cell_area $macro_area $core_area]

# Check the macros' count, orientation and place
set counts [dict create fakeram_32x46 0 fakeram_256x128 0]
foreach inst $macros {
  dict incr counts [[$inst getMaster] getName]
  set box [$inst getBBox]
  set name [$inst getName]
  judge [expr {[$inst getOrient] in {R0 R180 MX MY}}] "macro $name orientation [$inst getOrient] (R0, R180, MX or MY)"
  judge [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}] \
    "macro $name inside the die"
  judge [$inst isFixed] "macro $name fixed"
}
judge [expr {[dict get $counts fakeram_32x46] == 8 && [dict get $counts fakeram_256x128] == 4}] \
  "macros: [dict get $counts fakeram_32x46] fakeram_32x46 (8), [dict get $counts fakeram_256x128] fakeram_256x128 (4)"

# Check that macros overlap nothing and keep their halo free of cells
set halo [expr {round(2.16 * $dbu)}]
set overlaps 0
foreach inst $macros {
  set box [$inst getBBox]
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && [$box xMax] > [$near xMin] && [$box xMin] < [$near xMax] &&
        [$box yMax] > [$near yMin] && [$box yMin] < [$near yMax]} {
      incr overlaps
    }
  }
}
judge [expr {$overlaps == 0}] "macro pairs that overlap: [expr {$overlaps / 2}]"
proc in_halo {box macros halo} {
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      return [$macro getName]
    }
  }
  return ""
}
set row_hits 0
foreach row [$block getRows] {
  if {[in_halo [$row getBBox] $macros $halo] ne ""} {
    incr row_hits
  }
}
judge [expr {$row_hits == 0}] "rows inside a macro halo of 2.16 um: $row_hits"

# Judge cells against the halo once they sit on rows
set row_y [[lindex [$block getRows] 0] getOrigin]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set off_grid 0
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {($y - [lindex $row_y 1]) % $row_height != 0 || ($x - [lindex $row_y 0]) % $site_width != 0} {
    incr off_grid
    continue
  }
  set macro [in_halo [$inst getBBox] $macros $halo]
  if {$macro ne ""} {
    incr intruders
    if {$intruders <= 5} {
      puts "check_floorplan:       [$inst getName] inside the halo of $macro"
    }
  }
}
judge [expr {$intruders == 0}] "legalized cells inside a macro halo: $intruders ($off_grid cells not yet legalized)"

# Check that every port lies on its edge
set edge_misses 0
set center_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    incr edge_misses
    puts "check_floorplan:       $name has no pin"
    continue
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    set want {north south}
    set layers {M7}
  } elseif {[string match rpt_* $name]} {
    set want west
    set layers {M2 M4 M6}
  } elseif {[string match wgt_* $name]} {
    set want east
    set layers {M2 M4 M6}
  } else {
    set want south
    set layers {M3 M5}
  }
  foreach bpin $pins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set edges {}
      if {[$box xMin] == [$die xMin]} { lappend edges west }
      if {[$box xMax] == [$die xMax]} { lappend edges east }
      if {[$box yMin] == [$die yMin]} { lappend edges south }
      if {[$box yMax] == [$die yMax]} { lappend edges north }
      set ok [expr {[llength $edges] == 1 && [lindex $edges 0] in $want && $layer in $layers}]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      if {$name in {clk rst_n}} {
        set ok [expr {$ok && abs($x - $center_x) <= 0.05 * [$die dx]}]
      } elseif {$want eq "south"} {
        set ok [expr {$ok && $x < $center_x}]
      }
      if {!$ok} {
        incr edge_misses
        if {$edge_misses <= 5} {
          puts "check_floorplan:       $name on $layer at edge '$edges', wants $want"
        }
      }
    }
  }
}
judge [expr {$edge_misses == 0}] "pins off their edge, layer or place: $edge_misses"

# Check the stack ends at M7
set upper {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > 7} {
    lappend upper [$layer getName]
  }
}
judge [expr {[llength $upper] == 0}] "routing layers above M7: [expr {[llength $upper] ? $upper : {none}}]"

# Check that nothing of the block lies on a reserved M7 track
# Reserved track k spans x = 0.192 k to 0.192 k + 0.032 um from the die's
# west edge. Only the reserving obstructions may lie there.
set m7 [$tech findLayer M7]
set period [expr {round(0.192 * $dbu)}]
set span [expr {round(0.032 * $dbu)}]
proc on_reserved {x1 x2 origin period span} {
  set k [expr {int(ceil(($x1 - $origin - $span + 1) / double($period)))}]
  return [expr {$origin + $k * $period < $x2}]
}
set shapes 0
set hits 0
set routed 0
set origin [$die xMin]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set top [$via getTopLayer]
      } else {
        set top [$box getTechLayer]
      }
      if {$top eq $m7} {
        incr shapes
        if {[on_reserved [$box xMin] [$box xMax] $origin $period $span]} {
          incr hits
        }
      }
    }
  }
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m7} {
        incr shapes
        if {[on_reserved [$box xMin] [$box xMax] $origin $period $span]} {
          incr hits
        }
      }
    }
  }
}
set reserved 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7 && [$box getDY] == [$die dy] && [on_reserved [$box xMin] [$box xMax] $origin $period $span]} {
    incr reserved
  }
}
set tracks [expr {int(([$die xMax] - $origin - $span) / $period) + 1}]
judge [expr {$hits == 0}] "M7 supply and pin shapes on reserved tracks: $hits of $shapes"
judge [expr {$routed == 0}] "routed signal nets: $routed (this check reads placed databases only)"
judge [expr {$reserved >= $tracks}] "reserved M7 tracks under a full-height obstruction: $reserved of $tracks"

# Trace the scan chains from scan_in to scan_out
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
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained 0
set core_lengths {}
for {set chain 0} {$chain < 10} {incr chain} {
  set want [expr {$chain < 9 ? "core_clk" : "apb_clk"}]
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set length 0
  set last ""
  set domains {}
  set ends ""
  set buffered 0
  while {$net ne "NULL" && $length <= $scan_flops} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} {
          set ends "[$bterm getName], unbuffered"
        }
      }
      foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$cell getMaster] getName]]} {
          continue
        }
        set port_net [[$cell findITerm Y] getNet]
        if {$port_net eq "NULL"} {
          continue
        }
        foreach bterm [$port_net getBTerms] {
          if {[$bterm getName] eq "scan_out\[$chain\]"} {
            set ends "[$bterm getName] through [$cell getName]"
            set buffered 1
          }
        }
      }
      break
    }
    incr length
    set last $next
    lappend domains [clock_port [$next findITerm CLK]]
    set net [[$next findITerm QN] getNet]
  }
  set domains [lsort -unique [string map {pclk apb_clk clk core_clk} $domains]]
  set synchronizer_end [expr {$last ne "" && [string match *stage?_q* [$last getName]]}]
  set ok [expr {$length > 0 && $ends ne "" && $domains eq [list $want] && !$synchronizer_end}]
  judge $ok "chain $chain: $length flops on [join $domains {, }] (wants $want), ends at [expr {$ends eq {} ? {nothing} : $ends}]"
  judge $buffered "chain $chain: scan_out\[$chain\] driven by a port buffer"
  incr chained $length
  if {$chain < 9} {
    lappend core_lengths $length
  }
}
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
judge [expr {$spread <= 1}] "core_clk chains balanced, lengths differ by $spread"
judge [expr {$chained == $scan_flops}] "scan flops in a chain: $chained of $scan_flops"
set loose 0
set scan_en [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm SE] getNet] ne $scan_en} {
    incr loose
  }
}
judge [expr {$loose == 0}] "clock gates with SE off scan_en: $loose"

if {$misses > 0} {
  puts "check_floorplan: FAILED, $misses misses"
  exit 1
}
puts "check_floorplan: passed"
