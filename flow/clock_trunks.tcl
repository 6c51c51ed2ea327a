# Clock trunks: the port band, the data macro row and the centre

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set middle [expr {($core_left + $core_right) / 2.0}]

set trunk_cell BUFx24_ASAP7_75t_SL
set tap_cell BUFx16f_ASAP7_75t_SL
set port_taps 8
set macro_taps 4
set data_macro fakeram_256x128

set ::trunk_buffers {}

# A register fixed in the band, or a clock gate of such registers alone
proc in_band {inst band_bottom} {
  set dbu [[ord::get_db_block] getDefUnits]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set loads 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      if {![in_band [$iterm getInst] $band_bottom]} {
        return 0
      }
      incr loads
    }
    return [expr {$loads > 0}]
  }
  expr {[$inst isFixed] && [lindex [$inst getLocation] 1] / double($dbu) > $band_bottom}
}

# Sinks of clk by group
set clock_net [[$block findBTerm clk] getNet]
set band_bottom [expr {$core_top - 20.0}]
set sinks {port {} macro {} centre {}}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  set pin [get_pins [$iterm getName]]
  lassign [$inst getLocation] x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  if {[[$inst getMaster] getName] eq $data_macro} {
    lassign [$iterm getAvgXY] found pin_x pin_y
    dict lappend sinks macro [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}] $pin]
  } elseif {[in_band $inst $band_bottom]} {
    dict lappend sinks port [list $x $y $pin]
  } else {
    dict lappend sinks centre [list $x $y $pin]
  }
}

# One buffer ahead of the given loads, and its output net
proc trunk_buffer {cell loads x y name} {
  set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] \
    -buffer_name $name -net_name $name -load_pins_on_diff_nets]
  lappend ::trunk_buffers $buffer
  return $buffer
}

proc input_pin {buffer} {
  get_pins -of_objects $buffer -filter "direction == input"
}

proc output_net {buffer} {
  get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]
}

# Sinks sorted by x, cut into equal spans, each behind a tap at its centre
proc span_taps {members count left right y cell name} {
  set width [expr {($right - $left) / $count}]
  set taps {}
  for {set index 0} {$index < $count} {incr index} {
    set low [expr {$left + $index * $width}]
    set high [expr {$low + $width}]
    set loads {}
    foreach member $members {
      lassign $member x sink_y pin
      if {$x >= $low && ($x < $high || $index == $count - 1)} {
        lappend loads $pin
      }
    }
    if {![llength $loads]} continue
    lappend taps [list [expr {($low + $high) / 2.0}] [trunk_buffer $cell $loads [expr {($low + $high) / 2.0}] $y ${name}_tap$index]]
  }
  return $taps
}

# Pairs of neighbours joined at their midpoint, up to one node
proc join_taps {nodes y cell name} {
  set level 0
  while {[llength $nodes] > 1} {
    incr level
    set joined {}
    foreach {left right} $nodes {
      if {$right eq ""} {
        lappend joined $left
        continue
      }
      set x [expr {([lindex $left 0] + [lindex $right 0]) / 2.0}]
      set loads [list [input_pin [lindex $left 1]] [input_pin [lindex $right 1]]]
      lappend joined [list $x [trunk_buffer $cell $loads $x $y ${name}_${level}_[llength $joined]]]
    }
    set nodes $joined
  }
  return [lindex $nodes 0 1]
}

# Balanced port band trunk, along the middle of the band
set band_y [expr {($band_bottom + $core_top) / 2.0}]
set port_nodes [span_taps [dict get $sinks port] $port_taps $core_left $core_right $band_y $tap_cell trunk_port]
set port_root [join_taps $port_nodes $band_y $trunk_cell trunk_port]

# Data macro trunk, in the row just above the macros' clock pins
set macro_pins [dict get $sinks macro]
set row_y [expr {[tcl::mathfunc::max {*}[lmap member $macro_pins {lindex $member 1}]] + 1.0}]
set macro_nodes [span_taps $macro_pins $macro_taps $core_left $core_right $row_y $trunk_cell trunk_macro]
set macro_root [join_taps $macro_nodes $row_y $trunk_cell trunk_macro]

# Centre buffer, below which the tree builder grows every other sink's tree
set centre_loads [lmap member [dict get $sinks centre] {lindex $member 2}]
set centre [trunk_buffer $trunk_cell $centre_loads $middle [expr {($core_bottom + $core_top) / 2.0}] trunk_centre]

# Root at the clk pin, feeding the three branches
set root [trunk_buffer $trunk_cell [list [input_pin $port_root] [input_pin $macro_root] [input_pin $centre]] \
  $middle [expr {$core_top - 2.0}] trunk_root]

# Repair and the tree builder leave the trunk buffers as they are
set_dont_touch $::trunk_buffers

# Nets for the tree builder: below the port taps, the centre, every clock
# gate and the pclk pin. A gate left out would get no tree.
set tree_nets [list [get_full_name [output_net $centre]] [[[$block findBTerm pclk] getNet] getName]]
foreach node $port_nodes {
  lappend tree_nets [get_full_name [output_net [lindex $node 1]]]
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$tree_nets}"
utl::info FLW 984 [format "clock trunks: %d port registers and gates on %d taps, %d data macro pins on %d taps, %d sinks from the centre" \
  [llength [dict get $sinks port]] [llength $port_nodes] [llength $macro_pins] [llength $macro_nodes] [llength $centre_loads]]
