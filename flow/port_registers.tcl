# Port registers in a band along the north edge, each under its pin

# Rows of the band, counted down from the top core row. Neighbouring pins
# take turns between the rows, so each row has a register every
# band_rows pin pitches, which leaves room for the largest scan flop.
set band_rows 12

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Register behind a port, through at most two buffers or inverters
proc port_register {net depth} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      set pin [[$iterm getMTerm] getName]
      if {($pin eq "D" && [$iterm isInputSignal]) || $pin eq "QN"} {
        return $inst
      }
    }
    if {$depth < 2 && [regexp {^(BUF|INV|CKBUF|CKINV|HB)} $master]} {
      set other [$inst findITerm [expr {[$iterm isInputSignal] ? "Y" : "A"}]]
      if {[$other getNet] ne "NULL"} {
        set found [port_register [$other getNet] [expr {$depth + 1}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

# North ports by position
set north {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMax] != [$die yMax] || [$bterm getName] eq "clk"} continue
  lappend north [list $bterm [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set north [lsort -integer -index 1 $north]

# Band rows and what already stands in them (taps)
set rows [lrange [lsort -integer -decreasing -command {apply {{a b} {
  expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}
}}} [$block getRows]] 0 [expr {$band_rows - 1}]]
set taken {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach row $rows {
    if {[$box yMin] == [[$row getBBox] yMin]} {
      dict lappend taken [[$row getBBox] yMin] [list [$box xMin] [$box xMax]]
    }
  }
}

proc free_at {taken y left right} {
  if {![dict exists $taken $y]} {
    return 1
  }
  foreach span [dict get $taken $y] {
    lassign $span x0 x1
    if {$left < $x1 && $x0 < $right} {
      return 0
    }
  }
  return 1
}

set placed 0
set missing {}
set slot 0
foreach item $north {
  lassign $item bterm pin_x
  set register [port_register [$bterm getNet] 0]
  if {$register eq "" || [$register isFixed]} {
    if {$register eq ""} {
      lappend missing [$bterm getName]
    }
    continue
  }
  set row [lindex $rows [expr {$slot % $band_rows}]]
  incr slot
  set row_box [$row getBBox]
  set width [[$register getMaster] getWidth]
  set origin [$row_box xMin]

  # Nearest free sites to the pin, searching outward
  set target [expr {$origin + $site_width * round(($pin_x - $width / 2 - $origin) / double($site_width))}]
  set location ""
  for {set step 0} {$step < 200} {incr step} {
    foreach x [list [expr {$target + $step * $site_width}] [expr {$target - $step * $site_width}]] {
      if {$x >= $origin && $x + $width <= [$row_box xMax]
          && [free_at $taken [$row_box yMin] $x [expr {$x + $width}]]} {
        set location $x
        break
      }
    }
    if {$location ne ""} break
  }
  if {$location eq ""} {
    utl::error FLW 970 "no room for the register of [$bterm getName] in the port band"
  }
  $register setOrient [$row getOrient]
  $register setLocation $location [$row_box yMin]
  $register setPlacementStatus FIRM
  dict lappend taken [$row_box yMin] [list $location [expr {$location + $width}]]
  incr placed
}
if {[llength $missing]} {
  utl::warn FLW 971 "[llength $missing] north ports have no register of their own, such as [lindex $missing 0]"
}
utl::info FLW 972 "port band: $placed registers in $band_rows rows"
