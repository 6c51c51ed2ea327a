# Later clocks at registers that miss setup, on the routed layout
#
# On route-27 the worst paths after the first repair round were launched
# from registers whose clock came 50 to 66 ps after that of the register
# that captured them (take_count[0] at 343.7 ps into take_count[4] at
# 281.2 ps, packet_length[9] at 354.5 ps into control[103] at 296.8 ps).
# Each register that still misses setup therefore gets clock buffers ahead
# of its clock pin, as the macros do (flow/macro_clocks.tcl): by what its
# paths need plus a margin, by no more than half the difference between the
# slack of the paths that it launches and theirs, and never past the
# insertion limit less a margin. The hold repair of the same round mends
# the inputs whose hold the later clock takes away.

set ::register_clock_count 300

proc register_clock_skew {} {
  set count 0
  set delayed 0
  set paths [find_timing_paths -path_delay max -group_path_count $::register_clock_count \
    -endpoint_path_count 1 -slack_max 0]
  set seen [dict create]
  foreach path $paths {
    set pin [get_property $path endpoint]
    set inst [sta::sta_to_db_inst [$pin instance]]
    # Port registers keep their clocks, which must stay near their mean
    if {[[$inst getMaster] isBlock] || [$inst isFixed] || [dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} continue
    set arrival [mc_arrival $inst CLK]
    if {![string is double -strict $arrival]} continue
    set capture [mc_worst [find_timing_paths -to $pin -path_delay max -group_path_count 1]]
    set launch [mc_worst [find_timing_paths -from [get_pins "[$inst getName]/CLK"] -path_delay max -group_path_count 1]]
    set room [expr {$::macro_clock_limit - $::macro_clock_room - $arrival}]
    set want [expr {min(-$capture + $::macro_clock_margin, ($launch - $capture) / 2.0)}]
    set delay [expr {min($want, $room)}]
    if {$delay <= 0} continue
    lassign [mc_delay_pin $inst CLK $delay count register_clock_delay] added gained
    if {!$added} continue
    incr delayed
    utl::info FLW 974 [format "register clocks: %s at %.1f ps, captured %.1f, launched %.1f: %d buffers, %.1f ps later (asked %.1f)" \
      [$inst getName] $arrival $capture $launch $added $gained $delay]
  }
  utl::info FLW 975 "register clocks: $count delay buffers on $delayed of [dict size $seen] registers that miss setup"
  return $count
}
