# SLVT cells back to LVT where setup has room, on the routed layout
#
# The setup repairs before routing close timing largely by threshold swaps,
# which can take the SLVT share past the specification's 28% of the cells.
# Here an SLVT cell outside the clock network becomes its LVT twin, which has
# the same size and pins, so no wire changes. The cells go in order of the
# setup slack at their outputs, most first, and a swap stands only if the
# output keeps VT_RECOVERY_MARGIN (ps) of setup slack at SS in the mission
# mode. The slower cell only adds to hold slack. The swaps end once the SLVT
# cells are SLVT_TARGET_PCT of the standard cells. Timing is that of the
# last extraction, updated for each swap.

proc vt_recovery {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set margin $::env(VT_RECOVERY_MARGIN)
  set target $::env(SLVT_TARGET_PCT)

  # Standard cells and SLVT cells, counted as the layout check counts them
  set cells 0
  set slvt 0
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![string match CORE* [$master getType]] || [string match CORE_SPACER [$master getType]]
        || [string match CORE_WELLTAP [$master getType]] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
      continue
    }
    incr cells
    if {![string match *_SL $name]} continue
    incr slvt
    set twin [$db findMaster [regsub {_SL$} $name _L]]
    if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth]} continue
    # No cell of the clock network, and no cell without a timed output
    set output ""
    set clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set clock 1
      }
      if {[$iterm isOutputSignal]} {
        set output [$iterm getMTerm]
      }
    }
    if {$clock || $output eq ""} continue
    set pin [get_pins -quiet "[$inst getName]/[$output getName]"]
    if {$pin eq ""} continue
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF" || $slack < $margin} continue
    lappend candidates [list $slack $inst $pin [$twin getName] $name]
  }
  set before $slvt
  set need [expr {$slvt - int(floor($target * $cells / 100.0))}]
  set swapped 0
  set kept 0
  foreach item [lsort -real -decreasing -index 0 $candidates] {
    if {$swapped >= $need} break
    lassign $item slack inst pin twin name
    replace_cell [$inst getName] $twin
    set after [get_property $pin slack_max]
    if {$after eq "" || $after eq "INF" || $after < $margin} {
      replace_cell [$inst getName] $name
      incr kept
      continue
    }
    incr swapped
  }
  set slvt [expr {$before - $swapped}]
  utl::info FLW 997 [format "threshold recovery: %d SLVT cells to LVT (%d of %d candidates tried back), SLVT %.2f%% of %d cells, %.2f%% before" \
    $swapped $kept [llength $candidates] [expr {100.0 * $slvt / $cells}] $cells [expr {100.0 * $before / $cells}]]
}
