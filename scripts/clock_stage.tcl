# Delay of one clock trunk stage at SS: a buffer driving a trunk wire into the next

set platform $::env(PLATFORM_DIR)
set work $::env(STAGE_DIR)
set report_path $::env(STAGE_REPORT)
file mkdir $work

set cells {BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set lengths {60 90 120 150 200}
set stages 4
set margin 10.0
set pitch 20.0

# Chains of four equal stages, one for each cell, length and direction. The
# horizontal ones run on M6 along the bottom, the vertical ones on M7 above
# them, and the second stage of each is the one measured.
set chains {}
set row 0
foreach direction {horizontal vertical} {
  foreach cell $cells {
    foreach length $lengths {
      lappend chains [list $direction $cell $length $row]
      incr row
    }
  }
}
set longest [expr {($stages - 1) * [tcl::mathfunc::max {*}$lengths]}]
set band [expr {[llength $chains] / 2 * $pitch}]
set die_width [expr {2 * $margin + max($longest, $band) + 20.0}]
set die_height [expr {3 * $margin + $band + $longest + 20.0}]

# Netlist
set netlist [open $work/stage.v w]
puts $netlist "module stage ([join [lmap chain $chains {format "input in%d" [lindex $chain 3]}] {, }]);"
foreach chain $chains {
  lassign $chain direction cell length index
  set input in$index
  for {set stage 0} {$stage < $stages} {incr stage} {
    set output [expr {$stage < $stages - 1 ? "n${index}_$stage" : ""}]
    puts $netlist "  $cell b${index}_$stage (.A($input), .Y($output));"
    set input $output
  }
}
puts $netlist "endmodule"
close $netlist

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz
read_verilog $work/stage.v
link_design stage

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 2 2 [expr {$die_width - 2}] [expr {$die_height - 2}]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Buffers fixed along each chain, ports at the left edge
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set site_width 0.054
set site_height 0.27
proc on_row {y} {
  expr {2.0 + round(($y - 2.0) / $::site_height) * $::site_height}
}
proc on_site {x} {
  expr {2.0 + round(($x - 2.0) / $::site_width) * $::site_width}
}
foreach chain $chains {
  lassign $chain direction cell length index
  if {$direction eq "horizontal"} {
    set y [expr {$margin + $index * $pitch}]
    set x $margin
  } else {
    set x [expr {$margin + ($index - [llength $chains] / 2) * $pitch}]
    set y [expr {2 * $margin + $band}]
  }
  set x [on_site $x]
  set y [on_row $y]
  place_pin -pin_name in$index -layer M4 -location [list 0 $y] -force_to_die_boundary
  for {set stage 0} {$stage < $stages} {incr stage} {
    set inst [$block findInst b${index}_$stage]
    if {$direction eq "horizontal"} {
      set at_x [on_site [expr {$x + $stage * $length}]]
      set at_y $y
    } else {
      set at_x $x
      set at_y [on_row [expr {$y + $stage * $length}]]
    }
    $inst setLocation [expr {round($at_x * $dbu)}] [expr {round($at_y * $dbu)}]
    $inst setPlacementStatus FIRM
  }
}

# Constraints: every chain is a clock, with the flow's late derates
foreach chain $chains {
  set index [lindex $chain 3]
  create_clock -name clock$index -period 941 [get_ports in$index]
  set_input_transition 25 [get_ports in$index]
}
set_propagated_clock [all_clocks]
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Trunk rule and layers
create_ndr -name clock_trunk -spacing *2
foreach net [$block getNets] {
  $net setSigType CLOCK
  if {[string match n* [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M6-M7

proc stage_delays {} {
  set found {}
  foreach chain $::chains {
    lassign $chain direction cell length index
    set from [get_property [get_pins b${index}_1/A] arrival_max_rise]
    set to [get_property [get_pins b${index}_2/A] arrival_max_rise]
    set slew [get_property [get_pins b${index}_2/A] slew_max_rise]
    dict set found $index [list [expr {$to - $from}] $slew]
  }
  return $found
}

# Flow estimate, as the tree step sees it
source $::env(WIRE_RC)
estimate_parasitics -placement
set estimate [stage_delays]

# Global routes
global_route
estimate_parasitics -global_routing
set routed [stage_delays]

# Detailed routes and extraction
detailed_route -verbose 0
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $work/stage.spef
read_spef $work/stage.spef
set extracted [stage_delays]

# Routed length of each measured net
proc wire_length {net_name} {
  set wire [[[ord::get_db_block] findNet $net_name] getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  expr {[$wire getLength] / double([[ord::get_db_block] getDefUnits])}
}

set report [open $report_path w]
puts $report [format "%-10s %-22s %6s %10s %10s %10s %10s %10s" direction cell um estimate groute extracted slew routed_um]
foreach chain $chains {
  lassign $chain direction cell length index
  puts $report [format "%-10s %-22s %6d %10.1f %10.1f %10.1f %10.1f %10.1f" $direction $cell $length \
    [lindex [dict get $estimate $index] 0] [lindex [dict get $routed $index] 0] \
    [lindex [dict get $extracted $index] 0] [lindex [dict get $extracted $index] 1] [wire_length n${index}_1]]
}
close $report
