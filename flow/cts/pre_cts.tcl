# Clock gate preparation

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Size and place every memory's clock gate at its clock pin
# A gate drives its memory's 25 fF clock pin alone, since the tree builder
# skips a net with one sink. ICGx1 took 150 to 190 ps there, and ICGx4 about
# a third of that, so that the memories need no early branch of their own.
set macro_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gclk [$inst findITerm GCLK]
  set net [$gclk getNet]
  if {$net eq "NULL"} {
    continue
  }
  set macro_pin ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] isBlock]} {
      set macro_pin $iterm
    }
  }
  if {$macro_pin eq ""} {
    continue
  }
  $inst swapMaster $macro_gate_master
  set pin_box [$macro_pin getBBox]
  $inst setLocation [$pin_box xCenter] [$pin_box yCenter]
  incr moved
}
puts "pre_cts: $moved memory clock gates sized to [$macro_gate_master getName] and moved to their clock pins"

# Place each register gate at the centre of its registers (CLOCK_GATE_CENTRE)
# The placer puts a gate near its enable logic, which left the normalizer's
# product gate 77 um from its farthest register, so the builder's tree below
# it came out lopsided and deep.
set centred 0
foreach inst [expr {[info exists ::env(CLOCK_GATE_CENTRE)] && $::env(CLOCK_GATE_CENTRE) ? [$block getInsts] : {}}] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  set macro 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getInst] isBlock]} {
      set macro 1
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {$macro || [llength $xs] == 0} {
    continue
  }
  $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  incr centred
}
puts "pre_cts: $centred register clock gates moved to the centre of their registers"

# Legalize the moved gates
detailed_placement
check_placement -verbose
