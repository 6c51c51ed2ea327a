# Timing repair on the routed layout, on extracted wires

# The global routes read hold about 18 ps better at FF than the extracted
# layout (route-21: +5.1 ps against -13.4 ps), and a larger hold margin
# before routing cost 900 routing violations (route-24). So the routed layout
# is repaired in two rounds: setup at SS, hold in both modes at SS and FF,
# then slew and load, and the changed nets are routed again. The first
# round's hold buffers left two pins 6% over the slew limit, which the second
# round's design repair sees on extracted wires. Run ahead of the setup
# repair, it cost 8 ps of setup (trial h8). Every round also repairs the scan
# enable tree with its case analysis lifted (flow/scan_enable.tcl), since the
# design repair leaves a net under case analysis alone: on route-31 the last
# such repair had been on the global routes, and sign-off found five scan
# enable pins of column 7 up to 5.8 ps over the 320 ps slew limit.
source $::env(HOOK_DIR)/modes.tcl
source $::env(HOOK_DIR)/macro_clocks.tcl
source $::env(HOOK_DIR)/register_clocks.tcl
source $::env(HOOK_DIR)/late_gates.tcl
set block [ord::get_db_block]

proc eco_slack {label} {
  utl::info FLW 995 "$label: setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
}

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
eco_slack "routed"

# A third round runs only when setup still fails after the second. On
# route-31 the second round's own repair left one data bank slot register
# 18 ps short, with its clock 52 ps before its launcher's and 495 ps of slack
# on the paths it launches, which a later clock mends.
for {set round 1} {$round <= 3} {incr round} {
  if {$round == 3 && [sta::worst_slack -max] >= 0} {
    break
  }
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  global_route -start_incremental
  # Every round starts by moving up the tree the clock gates whose
  # registers come after the insertion limit less a margin
  # (flow/late_gates.tcl)
  set gate_nets [late_clock_gates]
  # The later rounds start with later clocks at the macros
  # (flow/macro_clocks.tcl) and at the registers that still miss setup
  # (flow/register_clocks.tcl), timed on the round before's extraction
  if {$round >= 2} {
    macro_clock_skew
    register_clock_skew
  }
  # The later rounds keep ROUTED_LAST_SETUP_MARGIN in hand for the router's
  # further calls, and their hold repair leaves setup that margin too
  set setup_margin [expr {$round == 1 ? $::env(ROUTED_SETUP_MARGIN) : $::env(ROUTED_LAST_SETUP_MARGIN)}]
  repair_timing -setup -setup_margin $setup_margin -skip_placing_again -verbose
  repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN) -setup_margin $setup_margin \
    -skip_placing_again -verbose
  repair_design -slew_margin $::env(SLEW_MARGIN)
  source $::env(HOOK_DIR)/scan_enable.tcl
  detailed_placement
  check_placement

  # Nets of new, moved and resized cells lose their wires
  set touched [dict create]
  foreach net $gate_nets {
    dict set touched [$net getName] $net
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 996 "repair round $round: [dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route {*}$::all_args

  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
  eco_slack "repair round $round"
}

# SLVT cells with room to spare go back to LVT, with no change of wires
# (flow/vt_recovery.tcl)
source $::env(HOOK_DIR)/vt_recovery.tcl
vt_recovery
eco_slack "threshold recovery"
