# Scan chains stitched by location into 16 chains after global placement

set chains 16
set lockup_master DLLx1_ASAP7_75t_R
# The first stage of a synchronizer must feed its second stage alone, so it
# can neither end a chain, where the scan output buffer would load it, nor
# end chain 0's APB flops, where the lockup latch would
set ::first_stage_pattern {stage1}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Clock port behind a clock pin, through clock gates and buffers
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      set next [$inst findITerm $pin]
      if {$next ne "NULL" && $next ne ""} break
    }
    if {$next eq "NULL" || $next eq ""} {
      return ""
    }
    set iterm $next
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Scan flops by clock
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  lassign [centre $inst] x y
  switch -- $port {
    clk { lappend core_flops [list $inst $x $y] }
    pclk { lappend apb_flops [list $inst $x $y] }
    default { utl::error FLW 950 "[$inst getName] is clocked from '$port', not clk or pclk" }
  }
}

# Chain lengths differ by one flop at most. Chain 0 begins with the APB
# flops, then a lockup latch, then core flops.
set total [expr {[llength $core_flops] + [llength $apb_flops]}]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend lengths [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
}
if {[llength $apb_flops] > [lindex $lengths 0]} {
  utl::error FLW 951 "[llength $apb_flops] APB flops do not fit into chain 0"
}

# A list of flops that ends on a first stage ends instead on the last flop
# before it that is none
proc end_off_first_stage {members} {
  if {![llength $members] || ![regexp $::first_stage_pattern [[lindex $members end] getName]]} {
    return $members
  }
  for {set index [expr {[llength $members] - 2}]} {$index >= 0} {incr index -1} {
    if {![regexp $::first_stage_pattern [[lindex $members $index] getName]]} {
      return [concat [lreplace $members $index $index] [list [lindex $members $index]]]
    }
  }
  return $members
}

# Core flops in bands of equal count from south to north. In each band the
# chain runs east along its southern half and back west along its northern
# half, so both ends lie near the scan pins on the west edge.
set core_flops [lsort -integer -index 2 $core_flops]
set start 0
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set count [lindex $lengths $chain]
  if {$chain == 0} {
    set count [expr {$count - [llength $apb_flops]}]
  }
  set band [lrange $core_flops $start [expr {$start + $count - 1}]]
  incr start $count
  set half [expr {[llength $band] / 2}]
  set outward [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set homeward [lsort -integer -decreasing -index 1 [lrange $band $half end]]
  set members [lmap item [concat $outward $homeward] {lindex $item 0}]
  if {$chain == 0} {
    set apb [end_off_first_stage [lmap item [lsort -integer -index 1 $apb_flops] {lindex $item 0}]]
    set members [concat $apb $members]
  }
  lappend order [end_off_first_stage $members]
}

# Output net of a flop, made where the flop drives nothing yet
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

# Cell of the scan output port buffers
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

set lockups 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lindex $order $chain]

  set input_port [$block findBTerm "scan_in\[$chain\]"]
  set net [$input_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input_port connect $net
  }

  set previous_port ""
  foreach inst $members {
    set port [clock_port [$inst findITerm CLK]]
    if {$previous_port eq "pclk" && $port eq "clk"} {
      set latch [odb::dbInst_create $block [$db findMaster $lockup_master] "scan_lockup_$lockups"]
      $latch setLocation {*}[$previous getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set net [odb::dbNet_create $block "scan_lockup_${lockups}_q"]
      [$latch findITerm Q] connect $net
      incr lockups
    } elseif {$previous_port ne "" && $previous_port ne $port} {
      utl::error FLW 952 "chain $chain passes from $previous_port to $port without a lockup"
    }
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
    set previous $inst
    set previous_port $port
  }

  # The scan output leaves its tie cell for a port buffer after the last
  # flop of the chain. The buffer stands where the chain ends, and the
  # detailed placement puts it into a row.
  set output_port [$block findBTerm "scan_out\[$chain\]"]
  set old [$output_port getNet]
  set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
  $buffer setLocation {*}[$previous getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "scan_out_buffer_${chain}_y"]
  [$buffer findITerm Y] connect $net
  $output_port connect $net
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set drivers [$old getITerms]
    if {[llength $drivers] == 1 && [string match TIE* [[[[lindex $drivers 0] getInst] getMaster] getName]]} {
      odb::dbInst_destroy [[lindex $drivers 0] getInst]
      odb::dbNet_destroy $old
    } elseif {[string match scan_out* [$old getName]]} {
      # Synthesis may share the tie of the scan outputs with other constant
      # inputs. That net keeps its loads but must not keep the port's name,
      # or a netlist written from the layout has two drivers on scan_out.
      $old rename "scan_tie_$chain"
    }
  }

  set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt [expr {$chain == 0 ? "w" : "a"}]]
  puts $chain_file "$chain [lmap inst $members {$inst getName}]"
  close $chain_file
}

global_connect

set report {}
foreach members $order {
  lappend report [llength $members]
}
utl::info FLW 953 "scan: $chains chains of $report flops, $lockups lockup latches"
