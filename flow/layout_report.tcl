# Stage summary: slack per corner, clock arrival per sink group, cell mix

source $::env(HOOK_DIR)/clock_nets.tcl

# Repair names its hold buffers hold<N>
set ::hold_buffer_pattern {^hold[0-9]+$}

proc report_layout {stage} {
  set reports $::env(REPORTS_DIR)
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set summary [open $reports/${stage}_summary.txt w]
  set corners [lmap scene [sta::scenes] {$scene name}]

  # Slack
  foreach corner $corners {
    puts $summary [format "setup_wns_ps_%s %.1f" $corner [worst_slack -max -scene $corner]]
    puts $summary [format "setup_tns_ps_%s %.1f" $corner [total_negative_slack -max -scene $corner]]
    puts $summary [format "hold_wns_ps_%s %.1f" $corner [worst_slack -min -scene $corner]]
    puts $summary [format "hold_tns_ps_%s %.1f" $corner [total_negative_slack -min -scene $corner]]
  }

  # Clock arrival by group
  set groups [clock_sink_groups]
  foreach corner $corners {
    set every {}
    dict for {group pins} $groups {
      set arrivals [dict values [clock_arrivals $pins $corner]]
      if {![llength $arrivals]} continue
      lappend every {*}$arrivals
      set low [tcl::mathfunc::min {*}$arrivals]
      set high [tcl::mathfunc::max {*}$arrivals]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
      set spread [expr {max($high - $mean, $mean - $low)}]
      puts $summary [format "clock_%s_%s count %d min %.1f mean %.1f max %.1f from_mean %.1f" \
        $group $corner [llength $arrivals] $low $mean $high $spread]
    }
    if {[llength $every]} {
      set low [tcl::mathfunc::min {*}$every]
      set high [tcl::mathfunc::max {*}$every]
      puts $summary [format "clock_insertion_ps_%s %.1f" $corner $high]
      puts $summary [format "clock_skew_ps_%s %.1f" $corner [expr {$high - $low}]]
    }
  }

  # Cell mix: hold buffers by area, SLVT by count
  set cells 0
  set area 0.0
  set hold_cells 0
  set hold_area 0.0
  set slvt 0
  set clock_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set name [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr cells
    set area [expr {$area + $cell_area}]
    if {[regexp $::hold_buffer_pattern [$inst getName]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + $cell_area}]
    }
    if {[string match *_SL $name]} {
      incr slvt
    }
    if {[string match clkbuf* [$inst getName]]} {
      incr clock_cells
    }
  }
  puts $summary "cells $cells"
  puts $summary [format "cell_area_um2 %.0f" $area]
  puts $summary "clock_buffers $clock_cells"
  puts $summary "hold_buffers $hold_cells"
  puts $summary [format "hold_buffer_area_pct %.2f" [expr {100.0 * $hold_area / $area}]]
  puts $summary [format "slvt_cells_pct %.2f" [expr {100.0 * $slvt / $cells}]]
  close $summary

  # Worst paths
  foreach corner $corners {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -sort_by_slack \
      -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -sort_by_slack \
      -fields {slew cap fanout} -digits 1 > $reports/${stage}_hold_$corner.rpt
  }
  report_clock_skew -digits 1 > $reports/${stage}_clock_skew.rpt
}
