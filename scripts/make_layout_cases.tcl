# Derives test layouts for the layout and clock checks from a good DEF

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_32x46} {
  read_lef $platform/lef/$macro.lef
}
set source_def $::env(LAYOUT_DEF)
read_def $source_def

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set case $::env(LAYOUT_CASE)

proc is_standard_cell {inst} {
  set master [$inst getMaster]
  expr {[string match CORE* [$master getType]] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}
        && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}
}

proc flavour {master vt} {
  regsub {_(R|L|SL)$} [$master getName] _$vt name
  [ord::get_db] findMaster $name
}

proc cell_area {inst} {
  set master [$inst getMaster]
  expr {[$master getWidth] * [$master getHeight] / double([[ord::get_db_block] getDefUnits]) ** 2}
}

proc move_box {bpin box dx dy} {
  set layer [$box getTechLayer]
  set rect [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
  odb::dbBox_destroy $box
  odb::dbBox_create $bpin $layer {*}$rect
}

set cells [lmap inst [$block getInsts] {expr {[is_standard_cell $inst] ? $inst : [continue]}}]

switch $case {
  slvt {
    # Standard cells to their SLVT masters until 30% are SLVT
    set slvt [llength [lmap inst $cells {expr {[string match *_SL [[$inst getMaster] getName]] ? 1 : [continue]}}]]
    set wanted [expr {int(ceil(0.30 * [llength $cells]))}]
    set swapped 0
    foreach inst $cells {
      if {$slvt >= $wanted} break
      set master [$inst getMaster]
      if {[string match *_SL [$master getName]]} continue
      set other [flavour $master SL]
      if {$other eq "NULL"} continue
      $inst swapMaster $other
      incr slvt
      incr swapped
    }
    set change "$swapped standard cells moved to their SLVT masters, $slvt of [llength $cells] now SLVT"
  }
  hold {
    # Buffers renamed hold<N> until hold buffers take 11% of the cell area
    set area 0.0
    set hold_area 0.0
    set last 0
    foreach inst $cells {
      set area [expr {$area + [cell_area $inst]}]
      if {[regexp {^hold([0-9]+)$} [$inst getName] -> number]} {
        set hold_area [expr {$hold_area + [cell_area $inst]}]
        set last [expr {max($last, $number)}]
      }
    }
    set renamed 0
    foreach inst $cells {
      if {$hold_area >= 0.11 * $area} break
      if {![string match BUF* [[$inst getMaster] getName]] || [regexp {^hold[0-9]+$} [$inst getName]]} continue
      $inst rename hold[incr last]
      set hold_area [expr {$hold_area + [cell_area $inst]}]
      incr renamed
    }
    set change [format "%d buffers renamed hold<N>, hold buffers now %.2f%% of the cell area" $renamed [expr {100 * $hold_area / $area}]]
  }
  outline {
    # Die resized at 2:1 for the given utilization. Rows are laid anew over
    # the whole core and the pins follow the edges, but no instance moves, so
    # the result serves the area and pin checks only.
    set target [expr {$::env(UTILIZATION) / 100.0}]
    set area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
      set area [expr {$area + [cell_area $inst]}]
    }
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set left [$core xMin]
    set bottom [$core yMin]
    set right_margin [expr {[$die xMax] - [$core xMax]}]
    set top_margin [expr {[$die yMax] - [$core yMax]}]
    set first_row [lindex [$block getRows] 0]
    set site [$first_row getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]

    # Core (2h - mx)(h - my) = area over the target, h the die height
    set mx [expr {($left + $right_margin) / double($dbu)}]
    set my [expr {($bottom + $top_margin) / double($dbu)}]
    set need [expr {$area / $target}]
    set b [expr {2 * $my + $mx}]
    set height [expr {($b + sqrt($b * $b - 8 * ($mx * $my - $need))) / 4}]
    set row_count [expr {round(($height - $my) * $dbu / $row_height)}]
    set die_height [expr {$row_count * $row_height + $bottom + $top_margin}]
    set die_width [expr {2 * $die_height}]
    set site_count [expr {($die_width - $left - $right_margin) / $site_width}]

    foreach row [$block getRows] {
      odb::dbRow_destroy $row
    }
    for {set index 0} {$index < $row_count} {incr index} {
      set orient [expr {$index % 2 ? "R0" : "MX"}]
      odb::dbRow_create $block ROW_$index $site $left [expr {$bottom + $index * $row_height}] $orient HORIZONTAL $site_count $site_width
    }

    # Pins keep their edge and their place along it in proportion
    set old_width [$die dx]
    set old_height [$die dy]
    set old_top [$die yMax]
    set old_left [$die xMin]
    $block setDieArea [odb::new_Rect 0 0 $die_width $die_height]
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
          set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
          if {[$box yMax] == $old_top} {
            set dx [expr {round($centre_x * $die_width / $old_width - $centre_x)}]
            move_box $bpin $box $dx [expr {$die_height - $old_top}]
          } elseif {[$box xMin] == $old_left} {
            move_box $bpin $box 0 [expr {round($centre_y * $die_height / $old_height - $centre_y)}]
          }
        }
      }
    }
    set core_area [expr {$site_count * $site_width * $row_count * $row_height / double($dbu) ** 2}]
    set change [format "die %.3f x %.3f um, core %.1f um2 for %.2f%% utilization" \
      [expr {$die_width / double($dbu)}] [expr {$die_height / double($dbu)}] $core_area [expr {100 * $area / $core_area}]]
  }
  north_pin_south {
    # A north data pin moved to the south edge
    set bterm [$block findBTerm {ingress_data[0]}]
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    move_box $bpin $box 0 [expr {[[$block getDieArea] yMin] - [$box yMin]}]
    set change "ingress_data\[0\] moved to the south edge"
  }
  clock_slow {
    # Every buffer and inverter of the clock tree to its RVT master
    set swapped 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV|CKBUF|CKINV)} [[$inst getMaster] getName]]} continue
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
      set other [flavour [$inst getMaster] R]
      if {$other eq "NULL" || $other eq [$inst getMaster]} continue
      $inst swapMaster $other
      incr swapped
    }
    set change "$swapped clock tree cells moved to their RVT masters"
  }
  clock_port_skew {
    # The clock drivers of the port registers in the west quarter of the
    # band to the smallest RVT buffer. A quarter leaves the mean near the
    # others, so the late ones stand far from it.
    set band_bottom [expr {[[$block getCoreArea] yMax] - 20 * $dbu}]
    set die [$block getDieArea]
    set west [expr {[$die xMin] + [$die dx] / 4}]
    set drivers {}
    foreach inst [$block getInsts] {
      if {![string match SDFH* [[$inst getMaster] getName]] || ![$inst isFixed]} continue
      lassign [$inst getLocation] x y
      if {$y <= $band_bottom || $x >= $west} continue
      set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
      if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        dict set drivers [$driver getInst] 1
      }
    }
    set small [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    foreach inst [dict keys $drivers] {
      $inst swapMaster $small
    }
    set change "[dict size $drivers] clock buffers of the port registers in the west quarter moved to BUFx2_ASAP7_75t_R"
  }
  default {
    error "unknown layout case $case"
  }
}
puts $change

# Output with a header that names its source
set written $::env(CASE_DEF).tmp
write_def $written
set output [open $::env(CASE_DEF) w]
puts $output "# Generated by scripts/make_layout_cases.tcl (case $case) from $source_def: $change"
set input [open $written r]
fcopy $input $output
close $input
close $output
file delete $written
