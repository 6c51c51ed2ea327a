# Checks after placement and its timing repair, then the placed views

# Head loop margin off
if {[info exists ::loop_clock_pins]} {
  unset_clock_uncertainty -setup $::loop_clock_pins
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures {}

# Every constraint matches an object
set matchers {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach command $matchers {
  rename ::$command ::flow_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::flow_COMMAND {*}$args]
    if {$found eq "" && [lsearch -exact $args -quiet] < 0} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
set ::unmatched {}
source $::env(FLOW_SDC)
foreach command $matchers {
  rename ::$command {}
  rename ::flow_$command ::$command
}
foreach item $::unmatched {
  lappend failures "constraint matches nothing: $item"
}

# Every endpoint is constrained
with_output_to_variable setup_report {check_setup -verbose}
if {[string trim $setup_report] ne ""} {
  puts $setup_report
  lappend failures "check_setup is not clean"
}

# Macros: inside the core, on the grid, as drawn or mirrored, apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro $name has orientation [$inst getOrient]"
  }
  if {![$inst isFixed]} {
    lappend failures "macro $name is not fixed"
  }
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  lassign [lindex $macros $i] name_a ax0 ay0 ax1 ay1
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    lassign [lindex $macros $j] name_b bx0 by0 bx1 by1
    if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      lappend failures "macros $name_a and $name_b overlap"
    }
  }
}

# Every supply pin is on a supply net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}

# The supply straps on M8 and M9 get their resistance from the extraction rules
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "grid of $net: $message"
  }
}

# Legal placement
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FLOW CHECK FAILED: $failure"
  }
  utl::error FLW 960 "[llength $failures] placement checks failed"
}
utl::info FLW 961 "placement checks passed"

# Placed timing, ideal clocks at the slow corner
set reports $::env(REPORTS_DIR)
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/placed_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/placed_hold.rpt
set summary [open $reports/placed_summary.txt w]
puts $summary "worst_setup_slack_ps [format %.1f [worst_slack -max]]"
puts $summary "total_negative_setup_slack_ps [format %.1f [total_negative_slack -max]]"
puts $summary "worst_hold_slack_ps [format %.1f [worst_slack -min]]"
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts $summary "instances [llength [$block getInsts]]"
puts $summary "cell_area_um2 [format %.0f $cell_area]"
puts $summary "utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]"
close $summary

# Placed views for the sign-off, the equivalence check and the picture
write_def $::env(RESULTS_DIR)/placed.def
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $::env(RESULTS_DIR)/placed.v
