# pcr_engine power grid

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER

# Draw the rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Draw the vertical M5 straps
# A VDD and a VSS strap of m5_width (a width of the layer's table) share
# each 2.88 um.
set m5_width 0.792
set m5_pitch 2.88
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing [expr {$m5_pitch / 2.0 - $m5_width}] \
  -pitch $m5_pitch -offset 1.2 -snap_to_grid

# Draw the horizontal M6 straps in pairs from edge to edge
# M6 only joins M5 to M7, so a VDD and VSS pair sits about every 5.4 um,
# with the first and last pairs on the core's south and north edges. The
# macros there, and the strap ends, then reach M7 without a detour.
set m6_width 0.288
set m6_spacing 0.096
set m6_pair [expr {2 * $m6_width + $m6_spacing}]
set core_height [expr {[$core dy] / double($dbu)}]
set m6_count [expr {round(($core_height - $m6_pair) / 5.4)}]
set m6_pitch [expr {0.064 * floor(($core_height - $m6_pair) / $m6_count / 0.064)}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch \
  -offset [expr {$m6_width / 2.0}]

# Draw the vertical M7 straps on every free track
# M7 track i lies at x = 0.016 + 0.064 i um from the die's west edge, and the
# top owns the tracks with i mod 3 = 0. Between two reserved tracks the width
# table allows only minimum-width (0.032 um) wires, so VDD takes track 3k + 1
# and VSS track 3k + 2 of every m7_groups-th group of three. The straps run
# to the die edge, where their ends are the block's supply pins.
set m7_groups 1
set m7_pitch [expr {0.192 * $m7_groups}]
set first_track [expr {0.080 + 0.192 * ceil(([$core xMin] - [$die xMin]) / double($dbu) / 0.192)}]
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing 0.032 -pitch $m7_pitch \
  -offset [expr {$first_track + [$die xMin] / double($dbu) - $core_lx}] -extend_to_boundary

# Connect the layers
# Each M2 to M5 stack takes two cuts a level. Stacks as wide as the M5 strap
# put 0.77 um pads on M3 and M4 at every rail crossing, which closed most M3
# tracks under the straps and left the router's spacing markers beside them.
# On r2's placement the two-cut stacks raised the worst drop from 10.7 to
# 12.9 mV, inside the 14 mV limit.
# The M6 to M7 cuts stand 80 nm apart, since pdngen's default 34 nm breaks
# the V6 spacing rule.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5} -max_columns 2
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Join the output buffer's M4 supply pins to the M5 straps above them
define_pdn_grid -name buffers -voltage_domains CORE -macro -cells fakeram_256x128 \
  -orient {R0 R180 MX MY} -halo {0 0 0 0}
add_pdn_connect -grid buffers -layers {M4 M5}

# Give each coefficient bank its own dense M5 and M6
# A bank draws about 5 mA from 6 x 11 um. Three M5 pairs 1.44 um apart and M6
# pairs every 1.54 um over it keep the way from its M4 pins up to M7 short.
# The M5 pairs stay 0.88 um or more inside both long edges, so that the
# signal pins on either edge keep their M5 access in every orientation.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_32x46 \
  -orient {R0 R180 MX MY} -halo {0 0 0 0}
add_pdn_stripe -grid banks -layer M5 -width 0.6 -spacing 0.12 -pitch 1.44 -offset 1.0 -number_of_straps 3
add_pdn_stripe -grid banks -layer M6 -width $m6_width -spacing $m6_spacing -pitch 1.536 -offset 0.3
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# Make the strap ends at the north and south edges the supply pins
# A pin is the last 0.5 um of each M7 strap. pdngen is done here, and its
# definitions are cleared, so that the flow's own pdngen call after this
# script finds nothing left to build.
set m7 [[ord::get_db_tech] findLayer M7]
set pin_length [expr {round(0.5 * $dbu)}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set pins 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m7} {
        continue
      }
      foreach {low high} [list [$die yMin] [expr {[$die yMin] + $pin_length}] \
                               [expr {[$die yMax] - $pin_length}] [$die yMax]] {
        if {[$box yMin] <= $low && [$box yMax] >= $high} {
          set bpin [odb::dbBPin_create $bterm]
          odb::dbBox_create $bpin $m7 [$box xMin] $low [$box xMax] $high
          $bpin setPlacementStatus FIRM
          incr pins
        }
      }
    }
  }
  puts "pdn: $net_name has $pins supply pins at the M7 strap ends"
}
pdngen -reset

# Report the shares of the vertical layers
set m7_share [expr {1.0 / (2 * $m7_groups)}]
puts [format "pdn: M5 %.3f um every %.2f um, %.1f%% of M5 a rail" $m5_width $m5_pitch [expr {100.0 * $m5_width / $m5_pitch}]]
puts [format "pdn: M7 0.032 um every %.3f um, %.0f%% of the free M7 tracks a rail, %.1f%% of M7 area a rail" \
  $m7_pitch [expr {100.0 * $m7_share}] [expr {100.0 * 0.032 / $m7_pitch}]]
puts [format "pdn: M6 %.3f um every %.1f um, %.1f%% of M6 a rail" $m6_width $m6_pitch [expr {100.0 * $m6_width / $m6_pitch}]]
