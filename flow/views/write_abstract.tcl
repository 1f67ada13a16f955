# LEF abstract for the top

proc fail {message} {
  puts "write_abstract: FAIL $message"
  exit 1
}

foreach name {VIEWS_ODB VIEWS_RAW_LEF VIEWS_LEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {![file isfile $::env(VIEWS_ODB)]} {
  fail "$::env(VIEWS_ODB) is missing"
}

puts "write_abstract: reading $::env(VIEWS_ODB)"
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m7 [[ord::get_db_tech] findLayer M7]
set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]

# Write the stock abstract, every used layer obstructed over the die
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_RAW_LEF)

# Count the M7 tracks, track i at x = 0.016 + 0.064 i um from the west edge
set track_offset [expr {round(0.016 * $dbu)}]
set track_pitch [expr {round(0.064 * $dbu)}]
set half_width [expr {round(0.016 * $dbu)}]
set track_count 0
while {$die_x0 + $track_offset + $track_count * $track_pitch + $half_width <= $die_x1} {
  incr track_count
}

# Find the supply pin ends on each free track
set south_end [dict create]
set north_end [dict create]
set pin_count 0
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    fail "the block has no $net_name port"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ne $m7} {
        fail "$net_name has a pin on [[$box getTechLayer] getName], expected M7 only"
      }
      set center [expr {([$box xMin] + [$box xMax]) / 2}]
      set track [expr {($center - $die_x0 - $track_offset) / $track_pitch}]
      if {$die_x0 + $track_offset + $track * $track_pitch != $center || [$box xMax] - [$box xMin] != 2 * $half_width} {
        fail "$net_name pin at x = [expr {$center / double($dbu)}] um is not a wire on an M7 track"
      }
      if {$track % 3 == 0} {
        fail "$net_name pin at x = [expr {$center / double($dbu)}] um lies on reserved track $track"
      }
      if {[$box yMin] == $die_y0} {
        dict set south_end $track [$box yMax]
      } elseif {[$box yMax] == $die_y1} {
        dict set north_end $track [$box yMin]
      } else {
        fail "$net_name pin on track $track does not reach the north or south edge"
      }
      incr pin_count
    }
  }
}

# Obstruct both free tracks of each group and the gap between them.
# The obstruction stops at the supply pins, so that the top's straps
# can meet the pin ends without touching it.
set obstructions {}
for {set group 0} {3 * $group + 1 < $track_count} {incr group} {
  set tracks {}
  foreach track [list [expr {3 * $group + 1}] [expr {3 * $group + 2}]] {
    if {$track < $track_count} {
      lappend tracks $track
    }
  }
  set low $die_y0
  set high $die_y1
  foreach track $tracks {
    if {[dict exists $south_end $track]} {
      set low [expr {max($low, [dict get $south_end $track])}]
    }
    if {[dict exists $north_end $track]} {
      set high [expr {min($high, [dict get $north_end $track])}]
    }
  }
  set x0 [expr {$die_x0 + $track_offset + [lindex $tracks 0] * $track_pitch - $half_width}]
  set x1 [expr {$die_x0 + $track_offset + [lindex $tracks end] * $track_pitch + $half_width}]
  lappend obstructions [list $x0 $low $x1 $high]

  # Cover a track's ends where its neighbour has a pin and it has none
  foreach track $tracks {
    set center [expr {$die_x0 + $track_offset + $track * $track_pitch}]
    set own_low [expr {[dict exists $south_end $track] ? [dict get $south_end $track] : $die_y0}]
    set own_high [expr {[dict exists $north_end $track] ? [dict get $north_end $track] : $die_y1}]
    if {$own_low < $low} {
      lappend obstructions [list [expr {$center - $half_width}] $own_low [expr {$center + $half_width}] $low]
    }
    if {$own_high > $high} {
      lappend obstructions [list [expr {$center - $half_width}] $high [expr {$center + $half_width}] $own_high]
    }
  }
}
set digits [expr {round(log10($dbu))}]
set rect_lines {}
foreach box $obstructions {
  set numbers [lmap value $box {format %.*f $digits [expr {$value / double($dbu)}]}]
  lappend rect_lines "     RECT  [join $numbers { }] ;"
}

# Replace the M7 obstruction of the stock abstract
set channel [open $::env(VIEWS_RAW_LEF) r]
set raw_lines [split [read $channel] "\n"]
close $channel
set lines {}
set in_obs 0
set in_m7 0
set m7_blocks 0
foreach line $raw_lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
    set in_m7 0
  } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer_name]} {
    set in_m7 [expr {$layer_name eq "M7"}]
    if {$in_m7} {
      incr m7_blocks
      lappend lines $line {*}$rect_lines
      continue
    }
  }
  if {$in_m7} {
    if {![regexp {^\s*RECT\s} $line]} {
      fail "unexpected line in the stock M7 obstruction: $line"
    }
    continue
  }
  lappend lines $line
}
if {$m7_blocks != 1} {
  fail "the stock abstract has $m7_blocks M7 obstructions, expected one"
}
set channel [open $::env(VIEWS_LEF) w]
puts -nonewline $channel [join $lines "\n"]
close $channel

set reserved [expr {($track_count + 2) / 3}]
puts "write_abstract: $track_count M7 tracks, $reserved reserved for the top and left open"
puts "write_abstract: [expr {$track_count - $reserved}] free tracks obstructed in [llength $obstructions] rectangles, $pin_count supply pin ends"
puts "write_abstract: wrote $::env(VIEWS_LEF)"
