# Macro placement by query: data macros along the south edge, small macros at the centre

# Column and bank of a data macro from its instance name
set data_macro_pattern {g_column\[(\d+)\].*g_bank\[(\d+)\]}
set data_master fakeram_256x128
set link_master fakeregfile_128x64
set state_master fakeregfile_32x46
set tail_state_pattern {tail}

# Data column channel between the facing macros of one column
set channel $::env(COLUMN_CHANNEL)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set ::core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set ::core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc on_site {x} {
  expr {$::core_left + 0.054 * round(($x - $::core_left) / 0.054)}
}

proc on_row {y} {
  expr {$::core_bottom + 0.27 * round(($y - $::core_bottom) / 0.27)}
}

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Data macros: column c under chunk group c, bank 0 mirrored with its pins
# east, bank 1 as drawn with its pins west
set data [macros_of $data_master]
if {[llength $data] != 16} {
  utl::error FLW 920 "expected 16 $data_master macros, found [llength $data]"
}
set width [expr {[[[lindex $data 0] getMaster] getWidth] / double($dbu)}]
set column_pitch [expr {($core_right - $::core_left) / 8.0}]
set placed {}
foreach inst $data {
  # The database escapes the brackets of generate blocks
  if {![regexp $data_macro_pattern [string map {\\ {}} [$inst getName]] -> column bank]} {
    utl::error FLW 921 "[$inst getName] does not match $data_macro_pattern"
  }
  if {[dict exists $placed $column,$bank]} {
    utl::error FLW 922 "two data macros for column $column bank $bank"
  }
  dict set placed $column,$bank [$inst getName]
  set centre [expr {$::core_left + ($column + 0.5) * $column_pitch}]
  if {$bank == 0} {
    put_macro $inst [on_site [expr {$centre - $channel / 2.0 - $width}]] $::core_bottom MY
  } else {
    put_macro $inst [on_site [expr {$centre + $channel / 2.0}]] $::core_bottom R0
  }
}

# Link and state macros: back to back pairs at the centre of the core above
# the data row, pins facing out to the logic. Link macros of bank 0 stand
# west and bank 1 east, the tail state west beside the packer and the head
# state east.
set link [macros_of $link_master]
set state [macros_of $state_master]
if {[llength $link] != 4 || [llength $state] != 2} {
  utl::error FLW 923 "expected 4 $link_master and 2 $state_master macros"
}
set tail [lsearch -inline -regexp [lmap inst $state {$inst getName}] $tail_state_pattern]
if {$tail ne "" && $tail ne [[lindex $state 0] getName]} {
  set state [lreverse $state]
}

set data_top [expr {$::core_bottom + [[[lindex $data 0] getMaster] getHeight] / double($dbu)}]
set middle [expr {($data_top + $core_top) / 2.0}]
set centre [expr {($::core_left + $core_right) / 2.0}]
# The link pairs stand 60 um either side of the centre, which leaves about
# 46 um between each of them and the state pair for the head loop logic and
# the pin bands. At 50 um, with bands of 5 um, global routing found 16,570
# tracks over 115% around the centre and detailed routing left unrouted
# nets. At 60 um with bands of 10 um it found 8,539, and every net routed
# (trials r13a and r13b).
set pair_offset 60.0

# The register files' pins are 0.024 um squares along one edge, with M4
# supply stripes 0.048 um behind them. Where the pin column lies on an M5
# track, the router reaches the pins by vias from M5, whose M4 enclosure
# meets the stripes. Link macro 0 stood so in route-10 and carried 293
# violations at its pins, against 0 to 13 at the others. Each macro of a
# pair moves outwards by up to seven sites to put its pins between two M5
# tracks.
proc off_track {x pin_offset steps} {
  set best $x
  set best_distance -1.0
  foreach step $steps {
    set candidate [expr {$x + 0.054 * $step}]
    set from_track [expr {fmod($candidate + $pin_offset - 0.012 + 1000 * 0.048, 0.048)}]
    set distance [expr {min($from_track, 0.048 - $from_track)}]
    if {$distance > $best_distance + 0.002} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

proc put_pair {west east centre_x middle_y} {
  set dbu [[ord::get_db_block] getDefUnits]
  set west_width [expr {[[$west getMaster] getWidth] / double($dbu)}]
  set east_width [expr {[[$east getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$west getMaster] getHeight] / double($dbu)}]
  set y [on_row [expr {$middle_y - $height / 2.0}]]
  set west_x [off_track [on_site [expr {$centre_x - $west_width}]] 0.012 {0 -1 -2 -3 -4 -5 -6 -7}]
  set east_x [off_track [on_site $centre_x] [expr {$east_width - 0.012}] {0 1 2 3 4 5 6 7}]
  put_macro $west $west_x $y R0
  put_macro $east $east_x $y MY
}

put_pair [lindex $link 0] [lindex $link 2] [expr {$centre - $pair_offset}] $middle
put_pair [lindex $state 0] [lindex $state 1] $centre $middle
put_pair [lindex $link 1] [lindex $link 3] [expr {$centre + $pair_offset}] $middle

foreach inst [concat $data $link $state] {
  $inst setPlacementStatus FIRM
}
utl::info FLW 924 "macros: [llength $data] data, [llength $link] link, [llength $state] state placed"
