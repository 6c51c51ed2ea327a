# Port pins: sides, layers, the north order and the clock at the north centre
# The floorplan and layout checks source this with block, die, dbu and fail set.

proc bits {name low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}
set north {}
foreach group {0 1 2 3 centre 4 5 6 7} {
  if {$group eq "centre"} {
    lappend north ingress_valid {*}[bits ingress_queue 0 4] ingress_ready \
      egress_valid {*}[bits egress_queue 0 4] \
      scheduler_dequeue_valid {*}[bits scheduler_dequeue_queue 0 4] scheduler_dequeue_ready \
      clk scheduler_enqueue_valid {*}[bits scheduler_enqueue_queue 0 4] {*}[bits scheduler_enqueue_bytes 0 13]
    continue
  }
  foreach direction {ingress egress} {
    lappend north {*}[bits ${direction}_data [expr {128 * $group}] [expr {128 * $group + 127}]] \
      "${direction}_chunk_valid\[$group\]" "${direction}_start\[$group\]" "${direction}_end\[$group\]" \
      {*}[bits ${direction}_bytes [expr {4 * $group}] [expr {4 * $group + 3}]]
  }
}
set placed_north {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "port $name has no pin"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set north_side [expr {[lsearch -exact $north $name] >= 0}]
  if {$north_side} {
    if {[$box yMax] != [$die yMax] || $layer ni {M5 M7}} {
      fail "port $name is not on the north edge on M5 or M7"
    }
    lappend placed_north [list $name [expr {([$box xMin] + [$box xMax]) / 2}]]
  } elseif {[$box xMin] != [$die xMin] || $layer ni {M4 M6}} {
    fail "port $name is not on the west edge on M4 or M6"
  }
  if {$name eq "clk" && abs(([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) > 0.5 * 0.048 * $dbu} {
    fail "clk is not at the north centre"
  }
}
set order [lmap item [lsort -integer -index 1 $placed_north] {lindex $item 0}]
if {$order ne $north} {
  set first [lsearch -exact -not [lmap a $order b $north {expr {$a eq $b}}] 1]
  fail "north pins leave the chunk order at position $first ([lindex $order $first] for [lindex $north $first])"
}
