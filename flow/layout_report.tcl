# Stage summary: slack per corner, clock arrival per sink group, cell mix

source $::env(HOOK_DIR)/clock_nets.tcl

# Repair names its hold buffers hold<N>
set ::hold_buffer_pattern {^hold[0-9]+$}

# Worst slew of the pins over every scene, and how many are over a limit at
# each scene. Only pins over the limit somewhere are looked at one by one.
proc pin_slews {pins limit} {
  set worst 0.0
  set at -
  set over {}
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set at [get_full_name $pin]
    }
    if {$slew > $limit} {
      lappend over $pin
    }
  }
  set counts {}
  foreach scene [sta::scenes] {
    set corner [$scene name]
    set count 0
    foreach pin $over {
      with_output_to_variable text {report_slews -scenes $corner $pin}
      if {[regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall] && max($rise, $fall) > $limit} {
        incr count
      }
    }
    lappend counts $corner $count
  }
  list $worst $at $counts
}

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

  # APB clock against clk, which shift mode drives from one tester clock
  foreach corner $corners {
    if {[catch {mean_register_arrival pclk $corner} apb]} continue
    puts $summary [format "clock_pclk_mean_ps_%s %.1f against clk %.1f" $corner $apb [mean_register_arrival clk $corner]]
  }

  # Slew at clock pins (60 ps at TT, which lies between the corners here) and
  # at scan enable pins (320 ps). The scan enable tree is constant under case
  # analysis, which carries no slew, so the mission mode's case analysis is
  # lifted while its slews are read.
  set clock_pins {}
  foreach pin [concat [all_registers -clock_pins] [clock_sink_pins clk] [clock_sink_pins pclk]] {
    dict set clock_pins [get_full_name $pin] $pin
  }
  set clock_pins [dict values $clock_pins]
  set enable_pins [get_pins -hierarchical */SE]
  foreach {name pins limit} [list clock $clock_pins 60.0 scan_enable $enable_pins 320.0] {
    if {$name eq "scan_enable"} {
      unset_case_analysis [get_ports scan_en]
    }
    lassign [pin_slews $pins $limit] worst at counts
    if {$name eq "scan_enable"} {
      set_case_analysis 0 [get_ports scan_en]
    }
    puts $summary [format "%s_slew_ps %.1f at %s" $name $worst $at]
    dict for {corner count} $counts {
      puts $summary [format "%s_slew_over_%.0f_%s %d" $name $limit $corner $count]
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
    if {[regexp {^(clkbuf|trunk_|clock_)} [$inst getName]]} {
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
