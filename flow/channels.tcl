# Open the data column channels again after the macro placer
# The macro placer soft-blocks every narrow passage between macros. The
# channel between the two banks of a column holds the bank mux, the read
# registers and the write drivers, so its blockages go; the gaps behind the
# macros keep theirs.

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
# centre. An inclusive region keeps them in their channel; other cells may
# still use it.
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
# M4. With cells placed up to the halo, the router found no way in to many
# of them, so a band in front of the pin edge is kept free of cells.
set pin_band 3.0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne "fakeregfile_128x64" && $master ne "fakeregfile_32x46"} continue
  set box [$inst getBBox]
  set band [expr {round($pin_band * $dbu)}]
  if {[$inst getOrient] eq "MY"} {
    set left [$box xMax]
    set right [expr {[$box xMax] + $band}]
  } else {
    set left [expr {[$box xMin] - $band}]
    set right [$box xMin]
  }
  # Soft, since the row end caps beside the macro stand inside the band
  set blockage [odb::dbBlockage_create $block $left [$box yMin] $right [$box yMax]]
  $blockage setSoft
  incr kept
}
utl::info FLW 927 "pin bands: $kept macros with $pin_band um kept free at their pins"
