# Fixed cells keep no padding

# Taps and port registers stand fixed, some of them a site from their
# neighbours, so the padding that the placer gives other cells would fail
# its own check there.
set fixed {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    lappend fixed [$inst getName]
  }
}
if {[llength $fixed]} {
  set_placement_padding -instances [get_cells $fixed] -left 0 -right 0
}
