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

# Legalize the moved gates beside their memories
detailed_placement
check_placement -verbose
