# Later clocks at the macro clock pins, on the routed layout
#
# The tree builder takes the macros' clock pins as sinks like any other, and
# on the extracted layout they come early. In signoff-04 the 22 macros' late
# arrivals at SS ran from 294.9 to 345.7 ps against 314.2 to 388.4 ps for
# the registers, so the macros set the low end of the clock skew (93.5 ps).
# There, link macro 2's read clock came 62.8 ps before the head state
# macro's, which cost the head loop's worst path as much, and the inputs of
# six data macros and of the tail state macro missed setup by 7 to 22 ps
# while their read data had over 250 ps in hand.
#
# Each macro clock pin therefore gets a chain of clock buffers in front of
# it, in two passes over the macros (the link macros capture from each
# other, so the second pass sees the first one's delays):
#   - where the paths that it captures miss setup, it is made later by what
#     they need plus a margin, but by no more than half the difference
#     between the slack of the paths that it launches and theirs, so that
#     the two sides end at most even;
#   - in the second pass, a pin more than MACRO_CLOCK_FLOOR_GAP ps before the
#     latest register clock pin is lifted to that gap, where the paths that
#     it launches have the time.
# A pin never passes the insertion limit less a margin. The repair of setup
# and hold that follows in the same round mends the inputs whose hold the
# later clock takes away.
#
# The paths into a macro are made to meet with MACRO_CLOCK_SETUP_FLOOR in
# hand, not just to meet, and a short ask gets a whole buffer where the
# paths that the macro launches keep at least the slack of those that it
# captures. On the layout of commit 0045662 every path met after the first
# repair round (+0.6 ps), so no macro clock moved; the router's further
# calls after the second round then cost 2.6 ps, and sign-off found one
# data macro's write data 1.1 ps short while its read data had some 250 ps
# in hand (signoff-08).

set ::macro_clock_limit 350.0
set ::macro_clock_room 8.0
set ::macro_clock_margin 5.0
set ::macro_clock_setup_floor 10.0
set ::macro_clock_floor_gap 70.0
set ::macro_clock_buffer BUFx12f_ASAP7_75t_SL
# Delay of one such buffer in front of a clock pin at SS, as measured on the
# extracted layout of trial k5 of route-28 (16.4 to 18.3 ps, against 12.4 to
# 12.9 ps on trial h9, whose figure made column 7's macros overshoot the
# insertion limit there); the buffer count is chosen from it, and the log
# gives the delay that each chain adds
set ::macro_clock_step 17.0

proc mc_worst {paths} {
  if {![llength $paths]} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

# Pins clocked by each macro clock pin: the read clock captures the read
# address and enable and launches the read data, the write clock captures
# the write pins, and a single clock does all of it.
proc mc_clock_pins {inst} {
  set name [$inst getName]
  set found {}
  foreach mterm [[$inst getMaster] getMTerms] {
    set pin [$mterm getName]
    if {$pin in {clk rclk wclk}} {
      lappend found $pin
    }
  }
  return $found
}

proc mc_captured {inst clock} {
  set name [$inst getName]
  set pins {}
  foreach mterm [[$inst getMaster] getMTerms] {
    set pin [$mterm getName]
    if {[$mterm getIoType] ne "INPUT" || $pin in {clk rclk wclk}} continue
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set read_pin [regexp {^r} $pin]
    if {$clock eq "clk" || ($clock eq "rclk" && $read_pin) || ($clock eq "wclk" && !$read_pin)} {
      lappend pins $pin
    }
  }
  return [lmap pin $pins {get_pins -quiet "[$inst getName]/$pin"}]
}

proc mc_launch_slack {inst clock} {
  if {$clock eq "wclk"} {
    return 1e9
  }
  return [mc_worst [find_timing_paths -from [get_pins "[$inst getName]/$clock"] -path_delay max -group_path_count 1]]
}

proc mc_capture_slack {inst clock} {
  set pins [concat {*}[mc_captured $inst $clock]]
  if {![llength $pins]} {
    return 1e9
  }
  return [mc_worst [find_timing_paths -to $pins -path_delay max -group_path_count 1]]
}

proc mc_arrival {inst clock} {
  set pin [get_pins "[$inst getName]/$clock"]
  return [get_property $pin arrival_max_rise]
}

# Latest register clock pin of clk
proc mc_latest_register {} {
  set latest 0.0
  foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}

proc mc_delay_pin {inst clock delay counter {prefix macro_clock_delay} {allowed 0.0}} {
  upvar $counter count
  set pin_name "[$inst getName]/$clock"
  set start [mc_arrival $inst $clock]
  # Whole buffers nearest the delay asked, rounded down below 0.65 of a step,
  # and none that would pass the insertion limit. Where the caller allows
  # more than the delay asked, the delay is rounded up instead whenever the
  # whole buffers stay within what it allows.
  set step $::macro_clock_step
  set wanted [expr {int(floor(($delay + 0.35 * $step) / $step))}]
  set whole [expr {int(ceil($delay / $step))}]
  if {$whole > $wanted && $whole * $step <= $allowed} {
    set wanted $whole
  }
  set fits [expr {int(floor(($::macro_clock_limit - 2.0 - $start) / $step))}]
  set buffers [expr {max(0, min($wanted, $fits, 6))}]
  for {set added 0} {$added < $buffers} {incr added} {
    incr count
    insert_buffer -buffer_cell $::macro_clock_buffer -load_pins [get_pins $pin_name] \
      -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
  }
  return [list $buffers [expr {[mc_arrival $inst $clock] - $start}]]
}

proc macro_clock_skew {} {
  set block [ord::get_db_block]
  set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]
  set count 0
  set latest [mc_latest_register]
  utl::info FLW 971 "macro clocks: latest register clock pin [format %.1f $latest] ps"
  # Two passes, since the link macros capture from each other
  foreach pass {1 2} {
    foreach inst $macros {
      foreach clock [mc_clock_pins $inst] {
        set arrival [mc_arrival $inst $clock]
        set capture [mc_capture_slack $inst $clock]
        set launch [mc_launch_slack $inst $clock]
        set room [expr {$::macro_clock_limit - $::macro_clock_room - $arrival}]
        set want 0.0
        if {$capture < $::macro_clock_setup_floor} {
          set want [expr {min(max($::macro_clock_setup_floor, $::macro_clock_margin) - $capture,
                              ($launch - $capture) / 2.0)}]
        }
        if {$pass == 2} {
          set floor [expr {$latest - $::macro_clock_floor_gap - $arrival}]
          if {$floor > $want && $launch - $floor > $::macro_clock_margin} {
            set want $floor
          }
        }
        set delay [expr {min($want, $room)}]
        set allowed [expr {min(($launch - $capture) / 2.0, $room)}]
        lassign [mc_delay_pin $inst $clock $delay count macro_clock_delay $allowed] added gained
        if {!$added} continue
        utl::info FLW 972 [format "macro clocks: %s/%s at %.1f ps, captured %.1f, launched %.1f: %d buffers, %.1f ps later (asked %.1f)" \
          [$inst getName] $clock $arrival $capture $launch $added $gained $delay]
      }
    }
  }
  utl::info FLW 973 "macro clocks: $count delay buffers"
  return $count
}
