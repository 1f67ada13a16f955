# Clock sink groups on the routed database

# A group is the sinks below one head: the nearest clock gate above a sink,
# or for a free register its leaf buffer, as the tree step's balance
# (flow/cts/balance_tree.tcl) groups them. Each head is a list of the clock
# port, the head instance and the head's clock input pin name.
proc cg_head {iterm} {
  set head ""
  set net [$iterm getNet]
  for {set depth 0} {$depth < 48 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$head eq "" ? "" : [list [$bterm getName] {*}$head]}]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input_name [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    # The routed balance's own pads stand behind a group's head and never head a group
    if {[string match clkpad_routed_* [$driver getName]]} {
    } elseif {$head eq "" || ($input_name eq "CLK" && [lindex $head 1] ne "CLK")} {
      set head [list $driver $input_name]
    }
    set input [$driver findITerm $input_name]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The clock pin of a sink instance, or NULL
proc cg_clock_pin {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return [$inst findITerm clk]
  }
  set name [$master getName]
  if {[string match SDFH* $name] || [string match DFF* $name]} {
    return [$inst findITerm CLK]
  }
  return NULL
}

# Every group with its sinks: dict head -> list of clock pin names
proc cg_groups {block} {
  set groups [dict create]
  foreach inst [$block getInsts] {
    set pin [cg_clock_pin $inst]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      continue
    }
    set head [cg_head $pin]
    if {$head eq ""} {
      continue
    }
    dict lappend groups $head [$inst getName]/[[$pin getMTerm] getName]
  }
  return $groups
}

# Late rising arrival of a pin at the slow corner (the latest over the
# loaded corners), in ps
proc cg_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

# Mean arrival of each group: dict head -> mean
proc cg_means {groups} {
  set means [dict create]
  dict for {head pins} $groups {
    set total 0.0
    foreach pin $pins {
      set total [expr {$total + [cg_arrival $pin]}]
    }
    dict set means $head [expr {$total / [llength $pins]}]
  }
  return $means
}

# Mean early rising arrival of each group at the fast corner (the earliest
# over the loaded corners): dict head -> mean
proc cg_means_min {groups} {
  set means [dict create]
  dict for {head pins} $groups {
    set total 0.0
    foreach pin $pins {
      set total [expr {$total + [get_property [get_pins $pin] arrival_min_rise]}]
    }
    dict set means $head [expr {$total / [llength $pins]}]
  }
  return $means
}

# Mean arrival over every sink of each clock port: dict port -> mean
proc cg_port_means {groups} {
  set totals [dict create]
  set counts [dict create]
  dict for {head pins} $groups {
    set port [lindex $head 0]
    foreach pin $pins {
      dict incr counts $port
      set total [expr {[dict exists $totals $port] ? [dict get $totals $port] : 0.0}]
      dict set totals $port [expr {$total + [cg_arrival $pin]}]
    }
  }
  set means [dict create]
  dict for {port total} $totals {
    dict set means $port [expr {$total / [dict get $counts $port]}]
  }
  return $means
}

# Registers that exchange data with the ports: dict clock pin name -> clock port
# A register counts when a path runs from a functional input port to it or
# from it to a functional output port.
proc cg_port_registers {} {
  set registers [dict create]
  # The scan and test ports are held in the functional mode, so their
  # paths do not count
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  set ends [get_fanout -from $inputs -endpoints_only -flat]
  set starts [get_fanin -to $outputs -startpoints_only -flat]
  foreach pin [concat $ends $starts] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    set inst [$iterm getInst]
    set clock_pin [cg_clock_pin $inst]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]/[[$clock_pin getMTerm] getName]
    set head [cg_head $clock_pin]
    if {$head ne ""} {
      dict set registers $name [lindex $head 0]
    }
  }
  return $registers
}

# Port-register skew of each clock port: dict port -> {count mean skew worst_pin}
# The skew is the largest distance of a port register's arrival from their mean.
proc cg_port_skew {port_registers} {
  set arrivals [dict create]
  dict for {pin port} $port_registers {
    dict lappend arrivals $port [list $pin [cg_arrival $pin]]
  }
  set result [dict create]
  dict for {port list} $arrivals {
    set total 0.0
    foreach item $list {
      set total [expr {$total + [lindex $item 1]}]
    }
    set mean [expr {$total / [llength $list]}]
    set skew 0.0
    set worst ""
    foreach item $list {
      set distance [expr {abs([lindex $item 1] - $mean)}]
      if {$distance >= $skew} {
        set skew $distance
        set worst [lindex $item 0]
      }
    }
    dict set result $port [list [llength $list] $mean $skew $worst]
  }
  return $result
}

# A head's printable name
proc cg_name {head} {
  return "[lindex $head 0]:[[lindex $head 1] getName]"
}
