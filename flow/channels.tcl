# Open the data column channels again after the macro placer

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set tolerance [expr {2 * $dbu}]

set channels {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128" || [$inst getOrient] ne "MY"} continue
  set west [$inst getBBox]
  foreach other [$block getInsts] {
    if {[[$other getMaster] getName] ne "fakeram_256x128" || [$other getOrient] ne "R0"} continue
    set east [$other getBBox]
    if {[$east xMin] > [$west xMax] && [$east xMin] - [$west xMax] < 20 * $dbu} {
      lappend channels [list [$west xMax] [$east xMin] [$west yMin] [$west yMax]]
    }
  }
}

# The macro placer soft-blocks narrow passages between macros. The channel
# between the two banks of a column holds the bank mux, the read registers
# and the write drivers, so any blockage there goes. With the macros placed
# by script there are none, and the gaps behind the pairs hold cells too.
set opened 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach channel $channels {
    lassign $channel left right bottom top
    if {[$box xMin] >= $left - $tolerance && [$box xMax] <= $right + $tolerance
        && [$box yMin] >= $bottom - $tolerance && [$box yMax] <= $top + $tolerance} {
      odb::dbBlockage_destroy $blockage
      incr opened
      break
    }
  }
}
utl::info FLW 925 "channels: [llength $channels] found, $opened blockages removed"

# Bank logic of each column in its channel
# The bank mux, read registers and deferred writes of column c talk to the
# two macros of the column alone, but the placer draws them towards the
# centre. An inclusive region keeps them in their channel, while other cells
# may still use it.
set column_pattern {^u_store\.g_column\[(\d+)\]\.}
set channels [lsort -integer -index 0 $channels]
set members {}
foreach inst [$block getInsts] {
  if {[regexp $column_pattern [string map {\\ {}} [$inst getName]] -> column]} {
    dict lappend members $column $inst
  }
}
set column 0
foreach channel $channels {
  lassign $channel left right bottom top
  set region [odb::dbRegion_create $block "column_$column"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {$left + $dbu}] $bottom [expr {$right - $dbu}] $top
  set group [odb::dbGroup_create $region "column_$column"]
  set count 0
  if {[dict exists $members $column]} {
    foreach inst [dict get $members $column] {
      $group addInst $inst
      incr count
    }
  }
  utl::info FLW 926 "column $column: $count cells kept in its channel"
  incr column
}

# Room at the pins of the link and state macros
# Each of these macros has about 200 pins on one 17 to 34 um edge, all on
# M4. With cells up to the halo the router found no way in to many of them,
# so the rows stop short of the pin edge by the halo and a free band. A band
# of 5 um still left the crowded centre short of room (trial r13a).
set pin_band 10.0
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set band [expr {round($pin_band * $dbu)}]
set reach [expr {round($::env(PIN_BAND_REACH) * $dbu)}]
set cut 0

# Rows that cross the box lose the part inside it
proc cut_rows {block left right bottom top} {
  set cut 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= $bottom || [$row_box yMin] >= $top} continue
    if {[$row_box xMax] <= $left || [$row_box xMin] >= $right} continue
    set site [$row getSite]
    set pitch [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set x [$row_box xMin]
    set x_end [$row_box xMax]
    set y [$row_box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($left - $x) / $pitch}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west_sites $pitch
    }
    set east_x [expr {$x + $pitch * (($right - $x + $pitch - 1) / $pitch)}]
    set east_sites [expr {($x_end - $east_x) / $pitch}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $pitch
    }
    incr cut
  }
  return $cut
}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne "fakeregfile_128x64" && $master ne "fakeregfile_32x46"} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set left [$box xMax]
    set right [expr {[$box xMax] + $halo + $band}]
    set far [expr {[$box xMin] - $halo}]
  } else {
    set left [expr {[$box xMin] - $halo - $band}]
    set right [$box xMin]
    set far [expr {[$box xMax] + $halo}]
  }
  set bottom [expr {[$box yMin] - $halo}]
  set top [expr {[$box yMax] + $halo}]
  incr cut [cut_rows $block $left $right $bottom $top]

  # Past both ends of the pin edge, the band and the macro's width
  set west [expr {min($left, $far)}]
  set east [expr {max($right, $far)}]
  incr cut [cut_rows $block $west $east [expr {$bottom - $reach}] $bottom]
  incr cut [cut_rows $block $west $east $top [expr {$top + $reach}]]
}
utl::info FLW 927 "pin bands: $cut rows stop $pin_band um short of the link and state macro pins"

# Datapath slices above the columns
source $::env(HOOK_DIR)/columns.tcl
