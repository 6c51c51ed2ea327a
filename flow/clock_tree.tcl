# Clock gates and the trunk rule, before the tree is built

# Clock gates
# The RTL's gates are the smallest RVT ones and each drives a tree of its
# own, which put up to 66 ps on their registers' insertion. The SLVT x4 gate
# cut that, but on route-19 it still took 58 ps at SS in front of the
# deferred-write registers, the latest clock pins (359.5 ps against 350).
# The SLVT x8 gate has the same pins and function and, by its table, about
# 15 ps less delay into the 17 fF of such a subtree.
set gate [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $gate
    incr swapped
  }
}
utl::info FLW 982 "clock gates: $swapped made [$gate getName]"

# Trunk rule, given to the trunk nets once the tree stands
# Double spacing alone. M6 and M7 take no width between 0.032 and 0.16 um,
# so the router wrote every doubled trunk wire at the least width and
# without its spacing, with a warning, while the estimates priced it at
# half the resistance (runs/clock-05.rst).
create_ndr -name clock_trunk -spacing *2

# Trunks of the port band, the data macro row and the centre
if {[info exists ::env(CLOCK_TRUNKS)] && $::env(CLOCK_TRUNKS)} {
  source $::env(HOOK_DIR)/clock_trunks.tcl
}

# Fixed cells keep no padding
source $::env(HOOK_DIR)/padding.tcl
