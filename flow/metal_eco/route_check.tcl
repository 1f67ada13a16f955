# Design-rule check around the rerouted nets

read_db $::env(ECO_CHECK_ODB)
set block [ord::get_db_block]

# Take the box over the rerouted nets' pins, widened by 5 um, unless given
if {[info exists ::env(ECO_CHECK_BOX)]} {
  set box $::env(ECO_CHECK_BOX)
} else {
  set channel [open $::env(ECO_ROUTE_NETS)]
  set names [split [string trim [read $channel]] \n]
  close $channel
  set x1 ""
  foreach name $names {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      error "route_check: no net $name"
    }
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
      continue
    }
    set box [$net getTermBBox]
    if { $x1 == "" } {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    } else {
      set x1 [expr { min($x1, [$box xMin]) }]
      set y1 [expr { min($y1, [$box yMin]) }]
      set x2 [expr { max($x2, [$box xMax]) }]
      set y2 [expr { max($y2, [$box yMax]) }]
    }
  }
  if { $x1 == "" } {
    error "route_check: no routed net to check"
  }
  set margin [expr { 5 * [$block getDbUnitsPerMicron] }]
  set box [list [expr { $x1 - $margin }] [expr { $y1 - $margin }] [expr { $x2 + $margin }] [expr { $y2 + $margin }]]
}
set channel [open $::env(ECO_CHECK_LIST).box w]
puts $channel $box
close $channel

# Check every net's shapes in the box and list the violations, one a line
drt::check_drc -box $box -output_file $::env(ECO_CHECK_REPORT)
set channel [open $::env(ECO_CHECK_REPORT)]
set text [read $channel]
close $channel
set found {}
foreach {all type sources where} [regexp -all -inline -line \
    {violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = (.*)} $text] {
  lappend found "[string trim $type] | [lsort [split [string trim $sources]]] | [string trim $where]"
}
if {[regexp -all -line {^\s*violation type:} $text] != [llength $found]} {
  error "route_check: could not read every violation of $::env(ECO_CHECK_REPORT)"
}
set channel [open $::env(ECO_CHECK_LIST) w]
puts -nonewline $channel [join [lsort $found] \n]
close $channel
puts "metal_eco: design-rule check of $::env(ECO_CHECK_ODB) in ([join $box { }]): [llength $found] violations"
