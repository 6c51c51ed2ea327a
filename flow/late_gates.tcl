# Earlier clocks at clock gates whose registers come late, on the routed layout
#
# The tree builder hangs each clock gate on a leaf buffer like a register,
# and the gate and its own subtree of two levels come on top of that leaf.
# On the layout of commit dc3654d (signoff-13) the latest clock pins were
# the registers of three store entry gates, at up to 356.3 ps on the
# extracted layout against the 350 ps limit, while every other register
# came by 339.9 ps; the layout of commit 520119d, from the same RTL and
# settings, had its gates within 335.8 ps, so the margin is left to where
# the placer puts the gates.
#
# A gate with a register later than the target, the insertion limit less
# 5 ps, is therefore moved one level up the tree: its clock pin leaves the
# net of the buffer that drives it for that buffer's own input net. That
# takes the buffer's delay and its wire off every register behind the gate
# (29 to 40 ps at SS on that layout). A gate moves a second level if the
# first leaves it late. The skew is the spread of the late arrivals, so no
# move takes a register behind the gate earlier than 70 ps before the
# target, which leaves 10 ps of the 80 ps skew limit to the rest of the
# tree. The setup and hold repair of the same round times the moved
# registers, and the two nets of each move are routed again with the rest.
# A buffer left without loads is removed, since its net would have no wire
# to extract.
#
# Returns the nets whose pins changed.

source $::env(HOOK_DIR)/clock_nets.tcl

set ::late_gate_target [expr {$::macro_clock_limit - 5.0}]
set ::late_gate_spread 70.0

# Clock pins behind a gate, through the buffers and inverters of its subtree
proc lg_gate_sinks {gate} {
  set sinks {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_tree_cell $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend nets [$out getNet]
          }
        }
      } elseif {![is_clock_gate $inst]} {
        lappend sinks [get_pins [$iterm getName]]
      }
    }
  }
  return $sinks
}

proc lg_extreme {pins property pick} {
  set found {}
  foreach pin $pins {
    set value [get_property $pin $property]
    if {[string is double -strict $value]} {
      lappend found $value
    }
  }
  if {![llength $found]} {
    return ""
  }
  return [tcl::mathfunc::$pick {*}$found]
}

# The tree buffer that drives a net, and that buffer's input net
proc lg_driver_input {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![is_tree_cell $inst]} {
      return {}
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        return [list $inst $input [$input getNet]]
      }
    }
  }
  return {}
}

proc late_clock_gates {} {
  set block [ord::get_db_block]
  set floor [expr {$::late_gate_target - $::late_gate_spread}]
  # Every move is chosen on the timing of the extracted layout before any
  # of them, since a net that has lost its extracted wires is timed on an
  # estimate, which put registers elsewhere on the same branch 15 ps later
  set moves {}
  set late 0
  foreach gate [$block getInsts] {
    if {![is_clock_gate $gate]} continue
    set clock_pin [$gate findITerm CLK]
    if {[$clock_pin getNet] eq "NULL"} continue
    set sinks [lg_gate_sinks $gate]
    if {![llength $sinks]} continue
    if {"clk" ni [lmap each [get_property [lindex $sinks 0] clocks] {get_name $each}]} continue
    set latest [lg_extreme $sinks arrival_max_rise max]
    set first [lg_extreme $sinks arrival_max_rise min]
    if {$latest eq "" || $latest <= $::late_gate_target} continue
    incr late
    set start $latest
    set here [get_pins [$clock_pin getName]]
    set net [$clock_pin getNet]
    set target_net ""
    set passed {}
    while {$latest > $::late_gate_target && [llength $passed] < 2} {
      set up [lg_driver_input $net]
      if {![llength $up]} {
        utl::info FLW 978 [format "late gates: %s at %.1f ps stays, since no tree buffer drives it" \
          [$gate getName] $latest]
        break
      }
      lassign $up driver input upper
      # What the move takes off: the driver and its wire
      set there [get_pins [$input getName]]
      set gain [expr {[get_property $here arrival_max_rise] - [get_property $there arrival_max_rise]}]
      if {$first - $gain < $floor} {
        utl::info FLW 978 [format "late gates: %s at %.1f ps stays ahead of %s, since its first clock pin would come at %.1f ps" \
          [$gate getName] $latest [$driver getName] [expr {$first - $gain}]]
        break
      }
      set latest [expr {$latest - $gain}]
      set first [expr {$first - $gain}]
      set here $there
      set net $upper
      set target_net $upper
      lappend passed [$driver getName]
    }
    if {$target_net ne ""} {
      lappend moves [list $gate $target_net]
      utl::info FLW 976 [format "late gates: %s moved ahead of %s, its %d clock pins from %.1f to about %.1f ps" \
        [$gate getName] [join $passed " and "] [llength $sinks] $start $latest]
    }
  }

  set changed [dict create]
  foreach move $moves {
    lassign $move gate upper
    set clock_pin [$gate findITerm CLK]
    set net [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $upper
    dict set changed [$net getName] $net
    dict set changed [$upper getName] $upper
  }
  # A buffer whose loads have all moved away goes, and its net with it; its
  # input net then has one load less, and may be left without any too
  set removed 0
  set work [dict keys $changed]
  while {[llength $work]} {
    set work [lassign $work name]
    if {![dict exists $changed $name]} continue
    set net [dict get $changed $name]
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$loads || $driver eq "" || ![is_tree_cell $driver]} continue
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    dict unset changed $name
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    foreach input $inputs {
      dict set changed [$input getName] $input
      lappend work [$input getName]
    }
  }
  utl::info FLW 977 "late gates: [llength $moves] of $late gates with clock pins after [format %.1f $::late_gate_target] ps moved up the tree, $removed buffers left without loads removed"
  return [dict values $changed]
}
