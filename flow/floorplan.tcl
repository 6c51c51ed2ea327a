# Frozen outline of packet_buffer

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Frozen outline
# The routed layout of the frozen RTL held 17,452 um2 of standard cells,
# 474 um2 of taps and 23,800 um2 of macros (run route-08). At the
# specification's 48% utilization they need a core of 86,928 um2.
set target_utilization 0.48
set routed_area [expr {17452.4 + 473.6 + 23799.6}]
set core_margin 2.16
set core_area [expr {$routed_area / $target_utilization}]

# The die is twice as wide as it is tall: (W - 2m)(W/2 - 2m) = core area
set m $core_margin
set die_width [expr {3.0 * $m + sqrt($m * $m + 2.0 * $core_area)}]

# The data macro row needs eight columns of two macros and a channel
set macro_row_width [expr {8 * (2 * 16.72 + $::env(COLUMN_CHANNEL)) + 2 * $m}]
if {$die_width < $macro_row_width} {
  set die_width $macro_row_width
}

# Put the north centre on an M5 track, where clk goes
set track_pitch 0.048
set track_offset 0.012
set half [expr {$track_offset + $track_pitch * round(($die_width / 2.0 - $track_offset) / $track_pitch)}]
set die_width [expr {2.0 * $half}]
set die_height $half

set site_width 0.054
set row_height 0.27
set core_right [expr {$m + $site_width * floor(($die_width - 2.0 * $m) / $site_width)}]
set core_top [expr {$m + $row_height * floor(($die_height - 2.0 * $m) / $row_height)}]

utl::info FLW 901 [format "outline: %.0f um2 of cells, taps and macros, die %.3f x %.3f um" \
  $routed_area $die_width $die_height]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $m $m $core_right $core_top] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
