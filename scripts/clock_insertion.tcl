# Clock insertion and skew of clk and pclk at SS, with the insertion report for hand-off

set failures 0

proc fail {message} {
  puts "CLOCK CHECK FAILED: $message"
  incr ::failures
}

# Targets (ps)
set insertion_most 350.0
set skew_most 80.0
set port_spread_most 47.0
set band_depth 20.0

source [file join [file dirname [info script]] .. flow clock_nets.tcl]

set layout $::env(LAYOUT_DEF)
set report_path $::env(CLOCK_REPORT)
set threads 4
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads

# Slow corner libraries: all three flavours and the macros
set platform $::env(PLATFORM_DIR)
set libraries $platform/lib/NLDM
foreach vt {R L SL} {
  read_liberty $libraries/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
  foreach group {INVBUF_%_220122 SIMPLE_%_211120 AO_%_211120 OA_%_211120} {
    read_liberty $libraries/asap7sc7p5t_[string map [list % ${vt}VT_SS_nldm] $group].lib.gz
  }
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_32x46} {
  read_liberty $libraries/$macro.lib
}

# Layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_32x46} {
  read_lef $platform/lef/$macro.lef
}
read_def $layout

# Extracted parasitics go in before the constraints, whose port budgets
# measure the tree as they are read
set spef ""
if {[info exists ::env(SPEF)]} {
  set spef $::env(SPEF)
}
if {$spef ne ""} {
  if {![file readable $spef]} {
    fail "parasitics file $spef cannot be read"
    exit 1
  }
  read_spef $spef
  set parasitics "extracted ($spef)"
}

# Constraints with the tree in place
set ::clock_tree_built 1
set constraints [file normalize [file join [file dirname [info script]] .. constraints func.sdc]]
if {[info exists ::env(SDC)] && $::env(SDC) ne ""} {
  set constraints $::env(SDC)
}
foreach sdc $constraints {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Without SPEF, wires are estimated from the placement after the constraints
# have named the clock nets. This serves development only.
if {$spef eq ""} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "ESTIMATED from the placement, no SPEF given"
  puts "note: no SPEF given, so every figure below is an estimate from the placement"
}

# Every driver in the clock network must have extracted wires. Drivers
# without a load (unused ports and macro outputs) have none and are let be.
if {$spef ne ""} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "parasitic annotation report has no count of unannotated drivers"
  }
  set clock_drivers 0
  foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      fail "unannotated driver $name is not in the netlist"
    } elseif {[sta::is_clock $pin]} {
      fail "clock driver $name has no parasitics in $spef"
      incr clock_drivers
    }
  }
  puts "drivers without parasitics: $unannotated, of them in the clock network: $clock_drivers"
}

# Late and early arrival at each clock pin of clk, by group: the port
# registers fixed in the band of rows along the north edge, every clock pin
# of the macros and the other flops
set block [ord::get_db_block]
set band_bottom [expr {[[$block getCoreArea] yMax] - $band_depth * [$block getDefUnits]}]
set arrivals {port {} macro {} other {}}
set early_arrivals {port {} macro {} other {}}
set listing {}
foreach pin [clock_sink_pins clk] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} {
    set group macro
  } elseif {[$inst isFixed] && [lindex [$inst getLocation] 1] > $band_bottom} {
    set group port
  } else {
    set group other
  }
  set arrival [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $arrival] || $arrival <= 0.0 || $arrival > 1e6
      || ![string is double -strict $early] || $early <= 0.0 || $early > 1e6} {
    fail "clock pin [get_full_name $pin] has no rising clock arrival ($arrival, $early)"
    continue
  }
  dict lappend arrivals $group $arrival
  dict lappend early_arrivals $group $early
  lappend listing [list $group [get_full_name $pin] $early $arrival]
}

# pclk flops, held to the same insertion and skew limits within their clock
set apb_arrivals {}
foreach pin [clock_sink_pins pclk] {
  set arrival [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $arrival] || $arrival <= 0.0 || $arrival > 1e6
      || ![string is double -strict $early] || $early <= 0.0 || $early > 1e6} {
    fail "clock pin [get_full_name $pin] has no rising pclk arrival ($arrival, $early)"
    continue
  }
  dict lappend apb_arrivals late $arrival
  dict lappend apb_arrivals early $early
  lappend listing [list apb [get_full_name $pin] $early $arrival]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc group_line {group values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [mean $values]
  set spread [expr {max($high - $mean, $mean - $low)}]
  format "%-8s %6d %8.1f %8.1f %8.1f %10.1f" $group [llength $values] $low $mean $high $spread
}

# Report
set report [open $report_path w]
puts $report "# Clock insertion of clk and pclk at SS, written by scripts/clock_insertion.tcl"
puts $report "# layout $layout"
puts $report "# parasitics $parasitics"
puts $report "# constraints $constraints"
puts $report "# latest arrival at each clock pin with derates, ps"
puts $report [format "%-8s %6s %8s %8s %8s %10s" group count min mean max from_mean]
set every {}
set means {}
set spreads {}
dict for {group values} $arrivals {
  if {![llength $values]} {
    fail "no $group clock pins found"
    continue
  }
  lappend every {*}$values
  set mean [mean $values]
  dict set means $group $mean
  dict set spreads $group [expr {max([tcl::mathfunc::max {*}$values] - $mean, $mean - [tcl::mathfunc::min {*}$values])}]
  puts $report [group_line $group $values]
}

puts $report ""
puts $report "# earliest arrival at each clock pin with derates, ps"
puts $report [format "%-8s %6s %8s %8s %8s %10s" group count min mean max from_mean]
dict for {group values} $early_arrivals {
  if {[llength $values]} {
    puts $report [group_line $group $values]
  }
}

# Between groups: each pair's difference of late means, and the widest gap
# between a pin of one group and a pin of the other
puts $report ""
puts $report "# between groups, late arrival, ps"
puts $report [format "%-14s %10s %10s" groups mean_gap widest_gap]
set group_names [dict keys $means]
foreach first $group_names {
  foreach second [lrange $group_names [expr {[lsearch $group_names $first] + 1}] end] {
    set one [dict get $arrivals $first]
    set two [dict get $arrivals $second]
    set widest [expr {max([tcl::mathfunc::max {*}$two] - [tcl::mathfunc::min {*}$one],
                          [tcl::mathfunc::max {*}$one] - [tcl::mathfunc::min {*}$two])}]
    puts $report [format "%-14s %+10.1f %10.1f" "$first-$second" \
      [expr {[dict get $means $second] - [dict get $means $first]}] $widest]
  }
}

if {[llength $every]} {
  set insertion [tcl::mathfunc::max {*}$every]
  set skew [expr {$insertion - [tcl::mathfunc::min {*}$every]}]
  set mean_values [dict values $means]
  set between [expr {[tcl::mathfunc::max {*}$mean_values] - [tcl::mathfunc::min {*}$mean_values]}]
  puts $report ""
  puts $report [format "clock pins %d" [llength $every]]
  puts $report [format "spread between group means %.1f" $between]
  puts $report [format "insertion %.1f (limit %.0f)" $insertion $insertion_most]
  puts $report [format "skew %.1f (limit %.0f)" $skew $skew_most]
  if {[dict exists $spreads port]} {
    puts $report [format "port registers from their mean %.1f (limit %.0f)" [dict get $spreads port] $port_spread_most]
  }
}

if {[dict exists $apb_arrivals late]} {
  set apb_late [dict get $apb_arrivals late]
  set apb_insertion [tcl::mathfunc::max {*}$apb_late]
  set apb_skew [expr {$apb_insertion - [tcl::mathfunc::min {*}$apb_late]}]
  puts $report ""
  puts $report "# pclk flops, late and early arrival, ps"
  puts $report [format "%-8s %6s %8s %8s %8s %10s" group count min mean max from_mean]
  puts $report [group_line apb_late $apb_late]
  puts $report [group_line apb_early [dict get $apb_arrivals early]]
  puts $report ""
  puts $report [format "pclk clock pins %d" [llength $apb_late]]
  puts $report [format "pclk insertion %.1f (limit %.0f)" $apb_insertion $insertion_most]
  puts $report [format "pclk skew %.1f (limit %.0f)" $apb_skew $skew_most]
} else {
  fail "no pclk clock pins found"
}
close $report
set report [open $report_path r]
puts -nonewline [read $report]
close $report

# Every clock pin, for the hand-off
if {[info exists ::env(CLOCK_PINS)] && $::env(CLOCK_PINS) ne ""} {
  set pins_file [open $::env(CLOCK_PINS) w]
  puts $pins_file "# group pin early late (ps, SS, derated)"
  foreach item [lsort -index 0 [lsort -index 1 $listing]] {
    lassign $item group name early late
    puts $pins_file [format "%-6s %s %.1f %.1f" $group $name $early $late]
  }
  close $pins_file
}

# Limits
if {[llength $every]} {
  if {$insertion > $insertion_most} {
    fail [format "insertion %.1f ps is over %.0f ps" $insertion $insertion_most]
  }
  if {$skew > $skew_most} {
    fail [format "skew %.1f ps is over %.0f ps" $skew $skew_most]
  }
  if {[dict exists $spreads port] && [dict get $spreads port] > $port_spread_most} {
    fail [format "port registers spread %.1f ps from their mean, over %.0f ps" [dict get $spreads port] $port_spread_most]
  }
}
if {[info exists apb_insertion]} {
  if {$apb_insertion > $insertion_most} {
    fail [format "pclk insertion %.1f ps is over %.0f ps" $apb_insertion $insertion_most]
  }
  if {$apb_skew > $skew_most} {
    fail [format "pclk skew %.1f ps is over %.0f ps" $apb_skew $skew_most]
  }
}

if {$spef eq ""} {
  puts "note: figures estimated from the placement, not extracted"
}
if {$failures} {
  puts "clock check: $failures failures"
  exit 1
}
puts "clock check passed"
