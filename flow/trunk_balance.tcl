# Balance of the taps and macro clock pins: pads ahead of the early ones

global tap_pad_cell macro_pad_cell
set corner [lindex $::env(CORNERS) 0]
set block [ord::get_db_block]
set tap_pad_cell BUFx4_ASAP7_75t_SL
set macro_pad_cell BUFx12f_ASAP7_75t_SL

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
}

# Clock pins below a net, through the buffers and gates of the tree
proc tap_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_tree_cell $inst]} {
      lappend found {*}[tap_sinks [output_net $inst]]
    } elseif {[is_clock_gate $inst]} {
      lappend found {*}[tap_sinks [[$inst findITerm GCLK] getNet]]
    } else {
      lappend found [get_pins [$iterm getName]]
    }
  }
  return $found
}

proc tap_spread {sinks} {
  set arrivals [lmap pin $sinks {get_property $pin arrival_max_rise}]
  list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
}

# The tap buffers are dont_touch, which would refuse a buffer ahead of them
proc tap_pad {tap} {
  set cell [get_cells [$tap getName]]
  set input [get_pins -of_objects $cell -filter "direction == input"]
  lassign [$tap getLocation] x y
  set dbu [[ord::get_db_block] getDefUnits]
  unset_dont_touch $cell
  set buffer [insert_buffer -buffer_cell $::tap_pad_cell -load_pins $input \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name trunk_tap_pad -net_name trunk_tap_pad]
  set_dont_touch [list $cell $buffer]
}

estimate_parasitics -placement
set taps [lmap inst [$block getInsts] {expr {[string match trunk_tap* [$inst getName]] ? $inst : [continue]}}]
set sinks {}
set spreads {}
foreach tap $taps {
  dict set sinks $tap [tap_sinks [output_net $tap]]
  dict set spreads $tap [tap_spread [dict get $sinks $tap]]
}
set latest [tcl::mathfunc::max {*}[lmap spread [dict values $spreads] {lindex $spread 1}]]
set earliest [tcl::mathfunc::min {*}[lmap spread [dict values $spreads] {lindex $spread 0}]]

# Each tap is padded, one buffer at a time, while its latest clock pin
# stays at least a pad before the latest of all
set pads 0
set padded 0
foreach tap $taps {
  lassign [dict get $spreads $tap] first last
  set step 0.0
  set added 0
  while {$added < 8 && $latest - $last > max($step, 25.0)} {
    tap_pad $tap
    incr added
    estimate_parasitics -placement
    lassign [tap_spread [dict get $sinks $tap]] first later
    set step [expr {$later - $last}]
    set last $later
    if {$step < 1.0} break
  }
  if {$added} {
    incr pads $added
    incr padded
  }
}

# Macro clock pins
# Skew grew by 17 ps from the tree's estimate to the global routes on trial e
# of runs/clock-04.rst, with the macros at its early end, so a macro clock pin
# further than the early gap before the latest clock pin gets pads up to it.
set macro_floor [expr {$latest - $::env(CLOCK_EARLY_GAP)}]
set macro_pads 0
estimate_parasitics -placement
foreach pin [clock_sink_pins clk] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {![[$inst getMaster] isBlock]} continue
  set arrival [get_property $pin arrival_max_rise]
  set step 0.0
  set added 0
  while {$added < 6 && $macro_floor - $arrival > max($step, 5.0)} {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set dbu [$block getDefUnits]
    set buffer [insert_buffer -buffer_cell $macro_pad_cell -load_pins $pin \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clock_macro_pad -net_name clock_macro_pad]
    set_dont_touch $buffer
    incr added
    estimate_parasitics -placement
    set later [get_property $pin arrival_max_rise]
    set step [expr {$later - $arrival}]
    set arrival $later
  }
  incr macro_pads $added
}
utl::info FLW 979 [format "clock trunks: %d pads ahead of macro clock pins, up to %.1f ps (%s)" $macro_pads $macro_floor $corner]

estimate_parasitics -placement
set after [lmap tap $taps {tap_spread [dict get $sinks $tap]}]
utl::info FLW 985 [format "clock trunks: %d taps with clock pins from %.1f to %.1f ps, after %d pads on %d taps from %.1f to %.1f ps (%s)" \
  [llength $taps] $earliest $latest $pads $padded \
  [tcl::mathfunc::min {*}[lmap spread $after {lindex $spread 0}]] \
  [tcl::mathfunc::max {*}[lmap spread $after {lindex $spread 1}]] $corner]
