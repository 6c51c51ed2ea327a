# Clock net and sink queries shared by the clock tree, routing and report hooks

proc is_tree_cell {inst} {
  regexp {^(BUF|INV|CKBUF|CKINV)} [[$inst getMaster] getName]
}

proc is_clock_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

# Nets of the tree that drive only tree cells, with the own top level also
# those that drive clock gates, and the nets of the trunk buffers
proc clock_trunk_nets {} {
  set gates_inside [expr {[info exists ::env(CLOCK_TRUNKS)] && $::env(CLOCK_TRUNKS)}]
  set trunks {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set loads 0
    set leaf 0
    set trunk 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match trunk_* [[$iterm getInst] getName]]} {
        set trunk 1
      }
      if {![$iterm isInputSignal]} continue
      incr loads
      if {![is_tree_cell [$iterm getInst]] && !($gates_inside && [is_clock_gate [$iterm getInst]])} {
        set leaf 1
      }
    }
    if {$loads > 0 && (!$leaf || $trunk)} {
      lappend trunks $net
    }
  }
  return $trunks
}

# Clock pins of one clock: those of its rising-edge registers and every
# clock pin of the macros. The register query returns only the clock pin of a
# macro that launches data, so a register file's write clock would be missing.
proc clock_sink_pins {clock} {
  set found {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    dict set found [get_full_name $pin] $pin
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins -quiet [$iterm getName]]
      if {$pin eq "" || ![sta::is_clock $pin]} continue
      if {$clock in [lmap each [get_property $pin clocks] {get_name $each}]} {
        dict set found [get_full_name $pin] $pin
      }
    }
  }
  dict values $found
}

# Clock pins of clk by group: port registers, macros and the other flops
proc clock_sink_groups {} {
  # The port registers stand fixed in the band of rows along the north edge
  set block [ord::get_db_block]
  set band_bottom [expr {[[$block getCoreArea] yMax] - 20 * [$block getDefUnits]}]

  set groups {port {} macro {} other {}}
  foreach pin [clock_sink_pins clk] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      dict lappend groups macro $pin
    } elseif {[$inst isFixed] && [lindex [$inst getLocation] 1] > $band_bottom} {
      dict lappend groups port $pin
    } else {
      dict lappend groups other $pin
    }
  }
  return $groups
}

# Late clock arrival of each pin at one corner
proc clock_arrivals {pins corner {clock clk}} {
  set head "($clock ^) r "
  set found {}
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene $corner -digits 2 $pin}
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
      dict set found [get_full_name $pin] $late
    }
  }
  return $found
}

# Mean late arrival of a clock's pins at one corner
proc mean_register_arrival {clock corner} {
  mean_arrival [clock_sink_pins $clock] $corner $clock
}

proc mean_arrival {pins corner clock} {
  set arrivals [dict values [clock_arrivals $pins $corner $clock]]
  expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}
}

# Buffers ahead of a branch of the tree, one at a time, until the mean late
# arrival of its sinks comes within half a buffer of the target. The loads
# are the pins that the first buffer drives, and each later one goes ahead
# of the one before. Returns the buffers and the arrival reached.
proc pad_clock_branch {loads sinks clock corner target cell location name} {
  set arrival [mean_arrival $sinks $corner $clock]
  set step 0.0
  set chain {}
  while {[llength $chain] < 60 && $target - $arrival > max(0.5 * $step, 2.0)} {
    set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
      -buffer_name $name -net_name $name]
    lappend chain $buffer
    set loads [get_pins -of_objects $buffer -filter "direction == input"]
    estimate_parasitics -placement
    set later [mean_arrival $sinks $corner $clock]
    set step [expr {$later - $arrival}]
    set arrival $later
  }
  if {[llength $chain]} {
    set_dont_touch $chain
  }
  list $chain $arrival
}
