# Spare cell field

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set pitch [expr {$::env(SPARE_PITCH) * $dbu}]
set radius [expr {$::env(SPARE_RADIUS) * $dbu}]
set suffix $::env(SPARE_SUFFIX)

# Find the masters
set masters {}
foreach name [concat $::env(SPARE_CELLS) TIEHIx1 TIELOx1] {
  set master [$db findMaster ${name}$suffix]
  if {$master eq "NULL"} {
    utl::error FLW 40 "spare_cells: master ${name}$suffix not found"
  }
  lappend masters $name $master
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    utl::error FLW 41 "spare_cells: the database already holds spare cell [$inst getName]"
  }
}

# Collect the row segments
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [$row getSpacing]]
}
set rows [lsort -integer -index 1 $rows]
set ::spare_rows $rows
set row_height [expr {[lindex $rows 0 3] - [lindex $rows 0 1]}]
puts "spare_cells: [llength $rows] row segments, pitch $::env(SPARE_PITCH) um, cover radius $::env(SPARE_RADIUS) um"

# Return the row segment nearest to a point, and the point's x clamped into it
proc nearest_row {x y} {
  set best ""
  set best_distance 0
  foreach row $::spare_rows {
    lassign $row lx ly ux uy
    set cx [expr {min(max($x, $lx), $ux)}]
    set cy [expr {($ly + $uy) / 2}]
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $row $cx]
      set best_distance $distance
    }
  }
  return $best
}

# Lay the cluster centres on a triangular grid over the core
# A triangular grid of pitch p leaves no point further than p / sqrt(3) from a centre.
set core [$block getCoreArea]
set row_step [expr {$pitch * sqrt(3.0) / 2.0}]
set centres {}
set line 0
for {set y [expr {[$core yMin] + $row_step / 2.0}]} {$y < [$core yMax]} {set y [expr {$y + $row_step}]} {
  set offset [expr {($line % 2) ? $pitch / 2.0 : $pitch / 4.0}]
  for {set x [expr {[$core xMin] + $offset}]} {$x < [$core xMax]} {set x [expr {$x + $pitch}]} {
    lappend centres [list [expr {round($x)}] [expr {round($y)}]]
  }
  incr line
}
set grid_count [llength $centres]

# Index the centres by bins of one pitch
# Hooks run inside a procedure, so the bins are global.
set ::spare_pitch $pitch
array unset ::spare_bins
proc add_centre {x y} {
  set key "[expr {int(floor($x / $::spare_pitch))}],[expr {int(floor($y / $::spare_pitch))}]"
  lappend ::spare_centres [list $x $y]
  lappend ::spare_bins($key) [list $x $y]
}
proc nearest_centre {x y} {
  set pitch $::spare_pitch
  set bx [expr {int(floor($x / $pitch))}]
  set by [expr {int(floor($y / $pitch))}]
  set best -1
  for {set i [expr {$bx - 1}]} {$i <= $bx + 1} {incr i} {
    for {set j [expr {$by - 1}]} {$j <= $by + 1} {incr j} {
      if {![info exists ::spare_bins($i,$j)]} {
        continue
      }
      foreach centre $::spare_bins($i,$j) {
        set distance [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
        if {$best < 0 || $distance < $best} {
          set best $distance
        }
      }
    }
  }
  return $best
}
# Move each centre onto its nearest row, off the macros
set ::spare_centres {}
foreach centre $centres {
  lassign [nearest_row {*}$centre] row cx
  add_centre $cx [expr {([lindex $row 1] + [lindex $row 3]) / 2}]
}

# Add a centre at every logic cell that the grid leaves uncovered
# Cells beside the macros can lie further from the moved centres than the grid
# alone allows.
set logic_cells 0
set added 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr logic_cells
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distance [nearest_centre $x $y]
  if {$distance < 0 || $distance > $radius} {
    add_centre $x $y
    incr added
  }
}
puts "spare_cells: $grid_count grid clusters, $added added for uncovered cells among $logic_cells logic cells"

# Place each cluster over three rows around its centre
# The cells are put on row sites without regard to what is placed there, and
# detailed placement legalizes them with the rest.
set cluster 0
set spare_insts {}
set tie_nets {}
set spare_count 0
set spare_area 0
foreach centre $::spare_centres {
  lassign [nearest_row {*}$centre] row cx
  lassign $row lx ly ux uy
  set lines {}
  foreach other $rows {
    lassign $other olx oly oux ouy
    if {$cx >= $olx && $cx <= $oux && abs($oly - $ly) <= $row_height} {
      lappend lines $other
    }
  }
  set widths [lrepeat [llength $lines] 0]
  set places {}
  foreach {name master} $masters {
    set line_index 0
    for {set k 1} {$k < [llength $lines]} {incr k} {
      if {[lindex $widths $k] < [lindex $widths $line_index]} {
        set line_index $k
      }
    }
    lappend places $name $master $line_index [lindex $widths $line_index]
    lset widths $line_index [expr {[lindex $widths $line_index] + [$master getWidth]}]
  }

  set tie_net [odb::dbNet_create $block spare_${cluster}_tie0]
  set tie_low ""
  set cluster_insts {}
  foreach {name master line_index position} $places {
    lassign [lindex $lines $line_index] llx lly lux luy orient site
    set start [expr {$cx - [lindex $widths $line_index] / 2}]
    set x [expr {$llx + $site * round(($start + $position - $llx) / double($site))}]
    set x [expr {min(max($x, $llx), $lux - [$master getWidth])}]
    set inst [odb::dbInst_create $block $master spare_${cluster}_$name]
    $inst setOrient $orient
    $inst setLocation $x $lly
    $inst setPlacementStatus PLACED
    lappend cluster_insts $inst
    incr spare_count
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    if {$name eq "TIELOx1"} {
      set tie_low $inst
    }
  }
  foreach iterm [$tie_low getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $tie_net
    }
  }
  lappend spare_insts {*}$cluster_insts
  lappend tie_nets $tie_net
  incr cluster
}

# Connect the supplies, then protect the spares
# global_connect skips dont_touch cells, so the spares are marked only after it.
global_connect
foreach inst $spare_insts {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

puts [format "spare_cells: %d clusters, %d cells, %.1f um2" $cluster $spare_count \
  [expr {double($spare_area) / $dbu / $dbu}]]
