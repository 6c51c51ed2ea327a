# Holds a placed layout and the flow settings to the floorplan and scan targets

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_32x46} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PLACED_DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures 0

proc fail {message} {
  puts "FLOORPLAN CHECK FAILED: $message"
  incr ::failures
}

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDefUnits])}
}

# Flow settings
set settings {}
set config [open [file join [file dirname [info script]] .. flow config.mk] r]
foreach line [split [read $config] \n] {
  if {[regexp {^export\s+(\w+)\s*:?=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $config

# Targets
set target_utilization 0.48
set least_utilization 0.30
set halo 1.0
# Channels of 14 um, widened from 10 um for the routing demand at
# the channel mouths
set channel_least 12.0
set channel_most 16.0
set chain_count 16
set chain_spread 10

# Outline: 2:1, long side north
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
if {abs($die_width - 2.0 * $die_height) > 0.01} {
  fail "die is $die_width x $die_height um, not 2:1 with the long side north"
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# Utilization: cells, taps and macros over the core
set area 0.0
set data {}
set small {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] eq "fakeram_256x128"} {
    lappend data $inst
  } elseif {[$master isBlock]} {
    lappend small $inst
  }
}
set utilization [expr {$area / $core_area}]
puts [format "utilization %.1f%% of a %.0f um2 core" [expr {100 * $utilization}] $core_area]
if {$utilization > $target_utilization || $utilization < $least_utilization} {
  fail [format "utilization %.1f%% lies outside %.0f to %.0f%%" [expr {100 * $utilization}] \
    [expr {100 * $least_utilization}] [expr {100 * $target_utilization}]]
}

# Data macros: one row flush with the south core edge, columns west to east,
# the two banks of a column facing each other across the channel
if {[llength $data] != 16 || [llength $small] != 6} {
  fail "expected 16 data and 6 link and state macros, found [llength $data] and [llength $small]"
}
set row {}
foreach inst $data {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {g_column\[(\d+)\].*g_bank\[(\d+)\]} $name -> column bank]} {
    fail "data macro $name has no column and bank in its name"
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] != [$core yMin]} {
    fail "data macro $name is not flush with the south core edge"
  }
  set orientation [expr {$bank == 0 ? "MY" : "R0"}]
  if {[$inst getOrient] ne $orientation} {
    fail "data macro $name of bank $bank has orientation [$inst getOrient], not $orientation"
  }
  lappend row [list [expr {2 * $column + $bank}] [$box xMin] [$box xMax] $name]
}
set previous ""
foreach entry [lsort -integer -index 1 $row] {
  lassign $entry slot left right name
  if {$previous ne ""} {
    lassign $previous previous_slot previous_left previous_right
    if {$slot != $previous_slot + 1} {
      fail "data macro $name stands out of column order"
    } elseif {$slot % 2 == 1} {
      set channel [um [expr {$left - $previous_right}]]
      if {$channel < $channel_least || $channel > $channel_most} {
        fail "channel of $channel um before $name"
      }
    }
  }
  set previous $entry
}

# Link and state macros: near the centre, pins facing the logic
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
foreach inst $small {
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY}} {
    fail "macro [$inst getName] has orientation [$inst getOrient]"
  }
  if {abs(([$box xMin] + [$box xMax]) / 2 - $centre_x) > 0.25 * [$core dx]} {
    fail "macro [$inst getName] is not near the centre"
  }
  set pin_x [expr {[$inst getOrient] eq "R0" ? [$box xMin] : [$box xMax]}]
  foreach other [concat $data $small] {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]
        && $pin_x >= [$other_box xMin] - $halo * $dbu && $pin_x <= [$other_box xMax] + $halo * $dbu} {
      fail "pins of [$inst getName] face [$other getName]"
    }
  }
}

# Pin bands: no row and no standard cell in front of a link or state
# macro's pin edge, from its halo to 10 um beyond it, nor in the strips that
# reach 10 um past both ends of that edge across the band and the macro
# ("Floorplan" in doc/plan.rst). Without them the router met 415 violations
# at the pin corners (runs/route-20.rst, route-21.rst).
set pin_band 10.0
set pin_band_reach 10.0
proc overlaps {box left right bottom top} {
  expr {[$box xMin] < $right && $left < [$box xMax] && [$box yMin] < $top && $bottom < [$box yMax]}
}
set band_boxes {}
foreach inst $small {
  set box [$inst getBBox]
  set h [expr {round($halo * $dbu)}]
  set b [expr {round($pin_band * $dbu)}]
  set r [expr {round($pin_band_reach * $dbu)}]
  if {[$inst getOrient] eq "MY"} {
    set left [$box xMax]
    set right [expr {[$box xMax] + $h + $b}]
    set far [expr {[$box xMin] - $h}]
  } else {
    set left [expr {[$box xMin] - $h - $b}]
    set right [$box xMin]
    set far [expr {[$box xMax] + $h}]
  }
  set bottom [expr {[$box yMin] - $h}]
  set top [expr {[$box yMax] + $h}]
  set west [expr {min($left, $far)}]
  set east [expr {max($right, $far)}]
  # Boxes shrunk by one unit, so that rows that only touch them pass
  foreach {l rt bt tp} [list $left $right $bottom $top \
                            $west $east [expr {$bottom - $r}] $bottom \
                            $west $east $top [expr {$top + $r}]] {
    lappend band_boxes [list $inst [expr {$l + 1}] [expr {$rt - 1}] [expr {$bt + 1}] [expr {$tp - 1}]]
  }
}
set band_faults 0
foreach entry $band_boxes {
  lassign $entry inst left right bottom top
  foreach site_row [$block getRows] {
    if {[overlaps [$site_row getBBox] $left $right $bottom $top]} {
      fail "row [$site_row getName] enters the pin band of [$inst getName]"
      incr band_faults
      break
    }
  }
}
foreach cell [$block getInsts] {
  if {[[$cell getMaster] isBlock]} continue
  set cell_box [$cell getBBox]
  foreach entry $band_boxes {
    lassign $entry inst left right bottom top
    if {[overlaps $cell_box $left $right $bottom $top]} {
      fail "cell [$cell getName] stands in the pin band of [$inst getName]"
      incr band_faults
      break
    }
  }
}
puts "pin bands: [llength $small] macros, [llength $band_boxes] boxes, $band_faults faults"

# Keep-outs: no standard cell row within the halo of a macro
foreach inst [concat $data $small] {
  set box [$inst getBBox]
  set margin [expr {round($halo * $dbu) - 1}]
  foreach site_row [$block getRows] {
    set row_box [$site_row getBBox]
    if {[$row_box xMin] < [$box xMax] + $margin && [$box xMin] - $margin < [$row_box xMax]
        && [$row_box yMin] < [$box yMax] + $margin && [$box yMin] - $margin < [$row_box yMax]} {
      fail "row [$site_row getName] enters the keep-out of [$inst getName]"
      break
    }
  }
}

# Pins: sides, layers and the north order
source [file join [file dirname [info script]] check_pins.tcl]

# Scan chains, traced from each scan input through SI pins and lockup latches
# Repair may have hung a stage deep in a buffer tree of its neighbour's output
proc next_stage {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 32 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {([string match SDFH* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
          return $inst
        }
        if {[regexp {^(BUF|INV|CKBUF|CKINV|HB)} $master] && [$iterm isInputSignal]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend further $output
          }
        }
      }
    }
    set nets $further
  }
  return ""
}

proc reaches {net target} {
  set nets [list $net]
  for {set depth 0} {$depth < 32 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      if {$net eq $target} {
        return 1
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|CKBUF|CKINV|HB)} [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend further $output
          }
        }
      }
    }
    set nets $further
  }
  return 0
}
set lengths {}
set chained 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || $out_port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "scan chain $chain has no ports"
    continue
  }
  set net [$port getNet]
  set length 0
  set ended 0
  while {!$ended} {
    set inst [next_stage $net]
    if {$inst eq ""} break
    set is_flop [string match SDFH* [[$inst getMaster] getName]]
    incr length $is_flop
    set net [[$inst findITerm [expr {$is_flop ? "QN" : "Q"}]] getNet]
    if {$net eq "NULL"} break
    set ended [reaches $net [$out_port getNet]]
  }
  if {!$ended} {
    fail "scan chain $chain does not reach scan_out\[$chain\]"
  }
  lappend lengths $length
  incr chained $length
}
set flops 0
foreach inst [$block getInsts] {
  incr flops [string match SDFH* [[$inst getMaster] getName]]
}
puts "scan chains: $lengths"
if {[llength $lengths] == $chain_count} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  if {$spread > $chain_spread} {
    fail "scan chain lengths differ by $spread flops"
  }
}
if {$chained != $flops || $flops == 0} {
  fail "$chained of $flops scan flops are on a chain"
}

# Routing layers: signals M1 to M7, supplies on M8 and M9 apart from rails,
# via stacks and the macro grids
if {[dict get $settings MAX_ROUTING_LAYER] ne "M7" || [dict get $settings MIN_ROUTING_LAYER] ne "M2"} {
  fail "flow routes signals on [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER]"
}
set strap_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      set long [expr {max([$box getDX], [$box getDY]) > 2 * $dbu}]
      if {$layer in {M3 M4 M5 M6 M7} && $long} {
        set over_macro 0
        foreach inst [concat $data $small] {
          set macro_box [$inst getBBox]
          if {[$box xMin] >= [$macro_box xMin] - 2 * $dbu && [$box xMax] <= [$macro_box xMax] + 2 * $dbu
              && [$box yMin] >= [$macro_box yMin] - 2 * $dbu && [$box yMax] <= [$macro_box yMax] + 2 * $dbu} {
            set over_macro 1
            break
          }
        }
        if {!$over_macro} {
          fail "supply strap on $layer outside the macros at [um [$box xMin]] [um [$box yMin]]"
          break
        }
      }
      dict incr strap_layers $layer
    }
  }
}
foreach layer {M1 M2 M8 M9} {
  if {![dict exists $strap_layers $layer]} {
    fail "supply grid has no $layer"
  }
}

if {$failures} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check passed"
