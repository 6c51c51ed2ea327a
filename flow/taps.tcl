# Well taps, with one more in each channel row between facing data macros

set tap_master $::env(TAP_CELL_NAME)
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)

tapcell \
  -distance 25 \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y

# The stock step leaves rows shorter than its spacing without a tap, and the
# channel rows are about 8 um long
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $tap_master]
set taps {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $master} {
    lassign [$inst getLocation] x y
    dict lappend taps $y $x
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set has_tap 0
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set has_tap 1
        break
      }
    }
  }
  if {$has_tap} continue
  set inst [odb::dbInst_create $block $master "TAP_CHANNEL_$added"]
  $inst setOrient [$row getOrient]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus LOCKED
  incr added
}
utl::info FLW 930 "taps: $added added in short rows"
