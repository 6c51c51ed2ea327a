# Holds a routed or final layout to the area, cell mix and pin targets

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_32x46} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures 0

proc fail {message} {
  puts "LAYOUT CHECK FAILED: $message"
  incr ::failures
}

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDefUnits])}
}

# Targets
set target_utilization 48.0
set utilization_margin 1.0
set hold_area_most 10.0
set slvt_most 28.0

# Outline: 2:1, long side north
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
puts [format "die %.3f x %.3f um" $die_width $die_height]
if {abs($die_width - 2.0 * $die_height) > 0.01} {
  fail "die is $die_width x $die_height um, not 2:1 with the long side north"
}

# Instances by kind. Fill and decap cells are spacers and count nowhere.
set cell_count 0
set cell_area 0.0
set tap_count 0
set tap_area 0.0
set macro_count 0
set macro_area 0.0
set fill_count 0
set hold_count 0
set hold_area 0.0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {$type eq "BLOCK"} {
    incr macro_count
    set macro_area [expr {$macro_area + $area}]
  } elseif {$type eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    incr tap_count
    set tap_area [expr {$tap_area + $area}]
  } elseif {$type eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} {
    incr fill_count
  } elseif {[string match CORE* $type]} {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      incr hold_count
      set hold_area [expr {$hold_area + $area}]
    }
    if {[string match *_SL $name]} {
      incr slvt_count
    }
  } else {
    fail "instance [$inst getName] of $name has master class $type, which no figure counts"
  }
}
puts "fill and decap cells: $fill_count, left out of every figure"

# Utilization: cells, taps and macros over the core
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
puts [format "standard cells: %d, %.1f um2" $cell_count $cell_area]
puts [format "tap cells: %d, %.1f um2" $tap_count $tap_area]
puts [format "macros: %d, %.1f um2" $macro_count $macro_area]
puts [format "core: %.3f x %.3f um, %.1f um2" [um [$core dx]] [um [$core dy]] $core_area]
if {$cell_count == 0 || $macro_count == 0 || $core_area <= 0} {
  fail "layout has $cell_count standard cells and $macro_count macros in a $core_area um2 core"
} else {
  set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
  puts [format "core area for %.0f%%: %.1f um2" $target_utilization \
    [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $target_utilization}]]
  puts [format "utilization: %.2f%% (target %.0f%%, within %.1f point)" $utilization $target_utilization $utilization_margin]
  if {abs($utilization - $target_utilization) > $utilization_margin} {
    fail [format "utilization %.2f%% lies outside %.1f to %.1f%%" $utilization \
      [expr {$target_utilization - $utilization_margin}] [expr {$target_utilization + $utilization_margin}]]
  }
}

# Hold buffers by area, SLVT by count, both over the standard cells without taps
if {$cell_count > 0} {
  set hold_share [expr {100.0 * $hold_area / $cell_area}]
  puts [format "hold buffers: %d, %.1f um2, %.2f%% of the standard-cell area (limit %.0f%%)" \
    $hold_count $hold_area $hold_share $hold_area_most]
  # Timing repair has always added hold buffers to this design, so none at all
  # means they are no longer named hold<N> and the figure would read low.
  if {$hold_count == 0} {
    fail "no instance is named hold<N>"
  } elseif {$hold_share >= $hold_area_most} {
    fail [format "hold buffers take %.2f%% of the standard-cell area" $hold_share]
  }

  set slvt_share [expr {100.0 * $slvt_count / $cell_count}]
  puts [format "slvt cells: %d of %d standard cells, %.2f%% (limit %.0f%%, taps, fill and decap not counted)" \
    $slvt_count $cell_count $slvt_share $slvt_most]
  if {$slvt_share > $slvt_most} {
    fail [format "slvt cells are %.2f%% of the standard cells" $slvt_share]
  }
}

# Pins: sides, layers and the north order
source [file join [file dirname [info script]] check_pins.tcl]
puts "north pins: [llength $placed_north] of [llength $north]"

if {$failures} {
  puts "layout check: $failures failures"
  exit 1
}
puts "layout check passed"
