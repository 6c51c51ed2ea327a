# Scan chains put in order by clock leaf once the tree is built
#
# The chains were stitched by location after global placement, before the
# tree existed, so a chain passes from one leaf net of the tree to another
# at about every other flop. A shift path between two leaves meets hold only
# if the capture clock comes no later than the launch clock by more than the
# flop's clock-to-output less its hold time; between flops of one leaf net it
# always meets. Each chain keeps its flops, its first and last stretch and
# its place on the die: going along the chain, the first flop met of a leaf
# net brings with it the chain's other flops of that net on the same half of
# the chain, in their old order. Chain 0's APB flops and its lockup latch stay
# as they are, and no chain ends on a synchronizer's first stage.
#
# Buffers that the repairs put between a flop and the next scan input, and
# that drive nothing once the scan input has moved, are removed with their
# nets. The chain list that the scan checks read is written again.

set block [ord::get_db_block]
set first_stage_pattern {stage1}

proc scan_order_clock_net {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 960 "[$inst getName] has no clock net"
  }
  return $net
}

# Removes a buffer or inverter chain that drives nothing from net on back
proc scan_order_prune {net} {
  set removed 0
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB|CKINV)} $master]} break
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
}

proc scan_order_output_net {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 961 "[$inst getName] drives no net from QN"
  }
  return $net
}

set chain_path $::env(RESULTS_DIR)/scan_chains.txt
set handle [open $chain_path]
set lines [split [string trim [read $handle]] "\n"]
close $handle

set out_lines {}
set hops_before 0
set hops_after 0
set pruned 0
foreach line $lines {
  set chain [lindex $line 0]
  set names [lrange $line 1 end]
  set members {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 962 "chain $chain: flop $name is not in the layout"
    }
    lappend members $inst
  }

  # The part that is put in order: chain 0's flops behind its lockup latch
  set fixed {}
  set movable $members
  if {$chain == 0} {
    # The core flops begin behind the lockup latch, through any buffers
    set latch [$block findInst scan_lockup_0]
    if {$latch eq "NULL"} {
      utl::error FLW 963 "chain 0 has no lockup latch"
    }
    set nets [list [[$latch findITerm Q] getNet]]
    set first ""
    for {set depth 0} {$depth < 16 && $first eq "" && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} continue
          set inst [$iterm getInst]
          if {[[$iterm getMTerm] getName] eq "SI"} {
            set first $inst
          } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            lappend next [[$inst findITerm Y] getNet]
          }
        }
      }
      set nets $next
    }
    set index [lsearch -exact $members $first]
    if {$first eq "" || $index <= 0} {
      utl::error FLW 963 "chain 0: the lockup latch reaches no core flop of the chain"
    }
    set fixed [lrange $members 0 [expr {$index - 1}]]
    set movable [lrange $members $index end]
  }

  # Leaf groups, each on one half of the movable part
  set count [llength $movable]
  set half [expr {$count / 2}]
  set groups [dict create]
  set index 0
  foreach inst $movable {
    set key [list [[scan_order_clock_net $inst] getId] [expr {$index < $half}]]
    dict lappend groups $key $inst
    incr index
  }
  set ordered {}
  set done [dict create]
  set index 0
  foreach inst $movable {
    set key [list [[scan_order_clock_net $inst] getId] [expr {$index < $half}]]
    if {![dict exists $done $key]} {
      dict set done $key 1
      lappend ordered {*}[dict get $groups $key]
    }
    incr index
  }

  # No chain ends on a first stage
  if {[regexp $first_stage_pattern [[lindex $ordered end] getName]]} {
    for {set index [expr {[llength $ordered] - 2}]} {$index >= 0} {incr index -1} {
      if {![regexp $first_stage_pattern [[lindex $ordered $index] getName]]} {
        set ordered [concat [lreplace $ordered $index $index] [list [lindex $ordered $index]]]
        break
      }
    }
  }

  # Hops between leaf nets, before and after
  foreach {list counter} [list $movable hops_before $ordered hops_after] {
    set previous ""
    foreach inst $list {
      set net [[scan_order_clock_net $inst] getId]
      if {$previous ne "" && $net != $previous} {
        incr $counter
      }
      set previous $net
    }
  }

  # Stitch the movable part again. Its first scan input keeps the net that
  # the old first one had; the scan output buffer moves to the new last flop.
  set head_net [[[lindex $movable 0] findITerm SI] getNet]
  set old_last [lindex $movable end]
  set old_si_nets {}
  foreach inst $movable {
    lappend old_si_nets [[$inst findITerm SI] getNet]
  }
  set tail_iterm ""
  foreach iterm [[scan_order_output_net $old_last] getITerms] {
    if {[string match scan_out_buffer_* [[$iterm getInst] getName]]} {
      set tail_iterm $iterm
    }
  }
  if {$tail_iterm eq ""} {
    # The output buffer may stand behind repair buffers: find it by name
    set buffer [$block findInst "scan_out_buffer_$chain"]
    if {$buffer eq "NULL"} {
      utl::error FLW 964 "chain $chain has no scan output buffer"
    }
    set tail_iterm [$buffer findITerm A]
  }
  set old_tail_net [$tail_iterm getNet]

  set net $head_net
  foreach inst $ordered {
    [$inst findITerm SI] disconnect
    [$inst findITerm SI] connect $net
    set net [scan_order_output_net $inst]
  }
  $tail_iterm disconnect
  $tail_iterm connect $net

  foreach old [concat $old_si_nets [list $old_tail_net]] {
    if {[$old getId] != [$net getId]} {
      incr pruned [scan_order_prune $old]
    }
  }
  lappend out_lines "$chain [lmap inst [concat $fixed $ordered] {$inst getName}]"
}

set handle [open $chain_path w]
puts $handle [join $out_lines "\n"]
close $handle
utl::info FLW 965 "scan order: $hops_before hops between clock leaf nets before, $hops_after after; $pruned buffers without loads removed"
