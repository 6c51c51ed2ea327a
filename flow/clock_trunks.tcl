# Clock top level: an H-tree from the clk pin to a grid of taps

# The flow sources its hooks inside a procedure, and the procedures below
# read these as globals
global pad_cell dbu core_left core_bottom region_width region_height columns rows stage_length trunk_cell tap_cell taps regions latencies

source $::env(HOOK_DIR)/clock_nets.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set corner [lindex $::env(CORNERS) 0]

set columns $::env(CLOCK_TAP_COLUMNS)
set rows $::env(CLOCK_TAP_ROWS)
set stage_length $::env(CLOCK_STAGE_LENGTH)
set region_width [expr {($core_right - $core_left) / $columns}]
set region_height [expr {($core_top - $core_bottom) / $rows}]
set trunk_cell BUFx16f_ASAP7_75t_SL
set tap_cell BUFx16f_ASAP7_75t_SL
set pad_cell BUFx12f_ASAP7_75t_SL
set smallest_group 16
set largest_group $::env(CLOCK_GATE_GROUP)
set gate_span $::env(CLOCK_GATE_SPAN)

set ::trunk_buffers {}

proc region_of {x y} {
  set column [expr {int(floor(($x - $::core_left) / $::region_width))}]
  set row [expr {int(floor(($y - $::core_bottom) / $::region_height))}]
  list [expr {max(0, min($::columns - 1, $column))}] [expr {max(0, min($::rows - 1, $row))}]
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}

proc sta_pin {iterm} {
  get_pins [$iterm getName]
}

proc mean_point {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [pin_point $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
}

proc move_to {inst point} {
  lassign $point x y
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

proc trunk_buffer {cell loads point name} {
  set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -location $point \
    -buffer_name $name -net_name $name -load_pins_on_diff_nets]
  set inst [sta::sta_to_db_inst $buffer]
  [output_net $inst] setSigType CLOCK
  lappend ::trunk_buffers $buffer
  return $inst
}

set clock_net [[$block findBTerm clk] getNet]

# Clock gates of clk
set gates {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [is_clock_gate $inst]} {
    lappend gates $inst
  }
}

# Gate copies, one for each tap region that holds registers of the gate
# Groups under the smallest size join the group nearest to them, since a copy
# with a few registers costs an enable load for little wire.
set copies 0
set all_gates {}
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set groups {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isInputSignal]} continue
    dict lappend groups [region_of {*}[pin_point $iterm]] $iterm
  }
  set large {}
  set small {}
  dict for {region members} $groups {
    if {[llength $members] >= $smallest_group} {
      dict set large $region $members
    } else {
      lappend small $members
    }
  }
  if {![dict size $large]} {
    set large [dict create all [concat {*}[dict values $groups]]]
    set small {}
  }
  foreach members $small {
    lassign [mean_point $members] x y
    set nearest ""
    set distance 1e9
    dict for {region others} $large {
      lassign [mean_point $others] other_x other_y
      set apart [expr {abs($x - $other_x) + abs($y - $other_y)}]
      if {$apart < $distance} {
        set distance $apart
        set nearest $region
      }
    }
    dict set large $nearest [concat [dict get $large $nearest] $members]
  }

  # A group with more registers than a gate's share, or longer than its
  # span, is cut along its longer side, so that a gate drives its leaf
  # buffers directly
  set cut {}
  dict for {region members} $large {
    set points [lmap iterm $members {list {*}[pin_point $iterm] $iterm}]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set parts [expr {max(int(ceil([llength $members] / double($largest_group))),
                         int(ceil(max($width, $height) / $gate_span)))}]
    set parts [expr {min($parts, [llength $members] / $smallest_group)}]
    if {$parts < 2} {
      dict set cut $region $members
      continue
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -real -index $axis $points]
    set size [expr {int(ceil([llength $sorted] / double($parts)))}]
    for {set part 0} {$part < $parts} {incr part} {
      set slice [lrange $sorted [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
      if {[llength $slice]} {
        dict set cut [list {*}$region $part] [lmap point $slice {lindex $point 2}]
      }
    }
  }
  set large $cut

  # The largest group stays with the gate
  set ordered [lsort -decreasing -command {apply {{a b} {expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}}}} \
    [lmap {region members} $large {list $region $members}]]
  set index 0
  foreach entry $ordered {
    set members [lindex $entry 1]
    if {$index == 0} {
      set inst $gate
    } else {
      set inst [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
      foreach pin {CLK ENA SE} {
        [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_copy$index"]
      $net setSigType CLOCK
      [$inst findITerm GCLK] connect $net
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    move_to $inst [mean_point $members]
    lappend all_gates $inst
    incr index
  }
}
global_connect
detailed_placement
utl::info FLW 986 "clock trunks: [llength $gates] clock gates of clk, $copies copies, [llength $all_gates] in all"

# Gate subtrees
# The builder grows each gated net alone here, and the gates' own delays are
# evened out before the tap trees see them as sinks. The gates of pclk get
# their subtrees here too, since the tree step below builds nothing behind a
# gate on the nets that it is given.
regsub -- {-root_buf\s+\S+} $::env(CTS_ARGS) "" tree_args
set gate_nets {}
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst]} {
    lappend gate_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis {*}$tree_args -clk_nets $gate_nets
estimate_parasitics -placement

# Register clock pins behind a net, through the buffers of the tree
proc gated_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_tree_cell $inst]} {
      lappend found {*}[gated_sinks [output_net $inst]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# Mean arrival of a gate's registers after its clock pin
proc gate_latency {gate} {
  set start [get_property [sta_pin [$gate findITerm CLK]] arrival_max_rise]
  set total 0.0
  set sinks [gated_sinks [[$gate findITerm GCLK] getNet]]
  foreach iterm $sinks {
    set total [expr {$total + [get_property [sta_pin $iterm] arrival_max_rise]}]
  }
  expr {$total / [llength $sinks] - $start}
}

# The gates still hang on the unbuffered clk net, whose slew would swamp
# their delays, so their clock pins get a fixed slew of a built tree's
# leaves while they are measured.
set gate_clock_pins [lmap gate $all_gates {sta_pin [$gate findITerm CLK]}]
foreach scene $::env(CORNERS) {
  set_assigned_transition -scene $scene 30 $gate_clock_pins
}
set latencies {}
foreach gate $all_gates {
  dict set latencies $gate [gate_latency $gate]
}
set ordered [lsort -real [dict values $latencies]]
set earliest [lindex $ordered 0]
set latest [lindex $ordered end]

# Gate balance
# Pad buffers go right after the gate, ahead of its subtree, one at a time
# while the gate is short of the target by more than most of a pad. The
# target leaves out the latest tenth of the gates, so that a few deep
# subtrees do not pull every other gate after them.
set target [lindex $ordered [expr {int(0.9 * ([llength $ordered] - 1))}]]
proc gate_pad {gate} {
  set output [$gate findITerm GCLK]
  set buffer [insert_buffer -buffer_cell $::pad_cell -net [get_nets [[$output getNet] getName]] \
    -location [pin_point $output] -buffer_name clock_gate_pad -net_name clock_gate_pad]
  [output_net [sta::sta_to_db_inst $buffer]] setSigType CLOCK
  lappend ::trunk_buffers $buffer
}

set least_pad 12.0
set pads 0
set padded_gates 0
foreach gate $all_gates {
  set latency [dict get $latencies $gate]
  set step 0.0
  set added 0
  while {$added < 6 && $target - $latency > max(0.75 * $step, $least_pad)} {
    gate_pad $gate
    incr added
    estimate_parasitics -placement
    set later [gate_latency $gate]
    set step [expr {$later - $latency}]
    set latency $later
    if {$step < 1.0} break
  }
  if {$added} {
    incr pads $added
    incr padded_gates
  }
  dict set latencies $gate $latency
}
set balanced [lsort -real [dict values $latencies]]
utl::info FLW 988 [format "clock trunks: gate subtrees from %.1f-%.1f ps to %.1f-%.1f ps against %.1f ps, with %d pads on %d gates (%s)" \
  $earliest $latest [lindex $balanced 0] [lindex $balanced end] $target $pads $padded_gates $corner]
sta::remove_delay_slew_annotations

# Sinks by region
# Every sink left on clk (gates or their pads, registers, macro clock pins)
# hangs from the tap of its region. The macros with separate read and write
# clocks (the link and state macros of the head loop) capture from each
# other. On trial c of runs/clock-04.rst two neighbouring link macros came
# off different taps, and the path between them missed setup by 108.7 ps on
# the global routes, launched at 310.5 ps and captured at 211.6 ps. Their
# pins therefore share the tap of the region at their centre.
set loop_pins {}
set regions {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] && [$inst findITerm rclk] ne "NULL" && [$inst findITerm wclk] ne "NULL"} {
    lappend loop_pins $iterm
    continue
  }
  dict lappend regions [region_of {*}[pin_point $iterm]] $iterm
}
if {[llength $loop_pins]} {
  dict lappend regions [region_of {*}[mean_point $loop_pins]] {*}$loop_pins
}

# A driver at a point for loads at another, with repeaters on the way where
# the wire is longer than a stage
proc drive {loads from to name} {
  lassign $from x y
  lassign $to load_x load_y
  set length [expr {abs($load_x - $x) + abs($load_y - $y)}]
  set pieces [expr {max(1, int(ceil($length / $::stage_length)))}]
  for {set piece 1} {$piece < $pieces} {incr piece} {
    set share [expr {double($piece) / $pieces}]
    set point [list [expr {$load_x + ($x - $load_x) * $share}] [expr {$load_y + ($y - $load_y) * $share}]]
    set repeater [trunk_buffer $::trunk_cell $loads $point trunk_repeater]
    set loads [list [sta_pin [input_iterm $repeater]]]
  }
  trunk_buffer $::trunk_cell $loads $from $name
}

# H-tree
# Each block of regions is cut across its longer side, or straight into
# blocks of two by two regions where it is about square and four regions or
# more on each side, and every part gets a driver of its own at the block's
# centre, so that no stage drives more than one branch of wire. The direct
# cut saves a level of about 30 ps for each halving it skips. A block of two
# by two regions holds the taps of its regions at its centre. Returns the
# block's centre and the input pins there that its parent drives.
proc h_tree {first_column last_column first_row last_row} {
  set x [expr {$::core_left + ($first_column + $last_column + 1) / 2.0 * $::region_width}]
  set y [expr {$::core_bottom + ($first_row + $last_row + 1) / 2.0 * $::region_height}]
  set entries {}
  if {$last_column - $first_column <= 1 && $last_row - $first_row <= 1} {
    for {set column $first_column} {$column <= $last_column} {incr column} {
      for {set row $first_row} {$row <= $last_row} {incr row} {
        if {![dict exists $::regions [list $column $row]]} continue
        set loads [lmap iterm [dict get $::regions [list $column $row]] {sta_pin $iterm}]
        set tap [trunk_buffer $::tap_cell $loads [list $x $y] trunk_tap]
        dict set ::taps [list $column $row] $tap
        lappend entries [sta_pin [input_iterm $tap]]
      }
    }
    return [list $x $y $entries]
  }
  set width [expr {($last_column - $first_column + 1) * $::region_width}]
  set height [expr {($last_row - $first_row + 1) * $::region_height}]
  set column_middle [expr {($first_column + $last_column) / 2}]
  set row_middle [expr {($first_row + $last_row) / 2}]
  if {$last_column - $first_column >= 3 && $last_row - $first_row >= 3 && max($width, $height) < 1.5 * min($width, $height)} {
    set parts {}
    for {set column $first_column} {$column <= $last_column} {incr column 2} {
      for {set row $first_row} {$row <= $last_row} {incr row 2} {
        lappend parts [h_tree $column [expr {min($column + 1, $last_column)}] $row [expr {min($row + 1, $last_row)}]]
      }
    }
  } elseif {($width >= $height && $last_column > $first_column) || $last_row == $first_row} {
    set parts [list [h_tree $first_column $column_middle $first_row $last_row] \
      [h_tree [expr {$column_middle + 1}] $last_column $first_row $last_row]]
  } else {
    set parts [list [h_tree $first_column $last_column $first_row $row_middle] \
      [h_tree $first_column $last_column [expr {$row_middle + 1}] $last_row]]
  }
  foreach part $parts {
    lassign $part part_x part_y loads
    if {![llength $loads]} continue
    set driver [drive $loads [list $x $y] [list $part_x $part_y] trunk_node]
    lappend entries [sta_pin [input_iterm $driver]]
  }
  return [list $x $y $entries]
}
set taps {}
lassign [h_tree 0 [expr {$columns - 1}] 0 [expr {$rows - 1}]] centre_x centre_y centre_loads

# Root at the clk pin
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_point [list [expr {[$pin_box xCenter] / double($dbu)}] [expr {$core_top - 2.0}]]
drive $centre_loads $root_point [list $centre_x $centre_y] trunk_root

set_dont_touch $::trunk_buffers
detailed_placement

# Tap trees are grown by the flow's tree step, with the pclk tree beside them
set tap_nets [lmap tap [dict values $taps] {[output_net $tap] getName}]
lappend tap_nets [[[$block findBTerm pclk] getNet] getName]
set ::env(CTS_ARGS) "$tree_args -clk_nets {$tap_nets}"
utl::info FLW 984 [format "clock trunks: %d taps of %d x %d regions (%.1f x %.1f um), %d trunk buffers" \
  [dict size $taps] $columns $rows $region_width $region_height [llength [get_cells trunk_*]]]
