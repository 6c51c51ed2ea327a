# Flow settings for packet_buffer from the clock tree to GDS

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Corners
# Timing is repaired at SS for setup and at SS and FF for hold. The macros
# have a typical view only, which serves both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(HOOK_DIR)/wire_rc.tcl

# Clock tree
export PRE_CTS_TCL = $(HOOK_DIR)/clock_tree.tcl
export POST_CTS_TCL = $(HOOK_DIR)/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SHIFT_SDC = $(PROJECT_DIR)/constraints/shift.sdc
# Own top level: an H-tree from the clk pin to a grid of taps, with the
# clock gates copied per tap region and their subtrees built and evened out
# first (flow/clock_trunks.tcl, doc/plan.rst "Clock tree"). On the placement
# of i10 it gave 317 ps of insertion and 65 ps of skew on the global routes,
# but on the placement of the new head loop (trial k1) 353 and 97 ps, and
# 403 and 116 ps on the routed layout, against 379 and 78 ps for the
# builder's own tree (runs/clock-04.rst), so the builder's tree stays.
export CLOCK_TRUNKS = 0
export CLOCK_TAP_COLUMNS = 8
export CLOCK_TAP_ROWS = 4
export CLOCK_STAGE_LENGTH = 150
export CLOCK_GATE_GROUP = 120
export CLOCK_GATE_SPAN = 30
# Macro clock pins come at most this much before the latest clock pin on
# the tree's estimate, which leaves 25 ps of the 80 ps skew to routing
export CLOCK_EARLY_GAP = 55
# SLVT cells, since LVT ones gave 402 ps of insertion against the 350 ps
# limit. BUFx8 leaves in clusters of 20 gave 406 ps of insertion and 101 ps of
# skew on the global routes. Leaves of BUFx12f and up in clusters of 24 within
# 25 um took that to 350 and 72 ps, with the clock pins under 50 ps at SS
# (runs/clock-03.rst). The builder took none of the inverters. The skew bound
# is 30 ps, since the worst paths of route-27 lost 50 to 66 ps to their
# clocks at 50 ps, and at 30 ps (route-28) setup went from -24.2 to -9.8 ps
# and the skew from 77.7 to 63.5 ps on the routed layout.
export CTS_ARGS = -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL \
    CKINVDCx16_ASAP7_75t_SL CKINVDCx20_ASAP7_75t_SL} \
  -root_buf BUFx24_ASAP7_75t_SL -sink_clustering_size 24 -sink_clustering_max_diameter 25 \
  -max_skew 30 -apply_ndr none -repair_clock_nets

# Timing repair
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 0
# The scan enable tree is repaired with this share of its slew limit in hand,
# since its nets cross the whole die.
export SCAN_ENABLE_SLEW_MARGIN = 20

# Repair on the routed layout (flow/eco.tcl), with the margins of the
# repair before routing. The route stage drops the flow's own margin
# variables, so these have names of their own.
export ROUTED_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)
export ROUTED_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
# The second round keeps this much setup in hand, in its setup repair and
# in its hold repair. The router's further calls after that round cost
# 2.6 ps in signoff-08 (+0.5 ps after it, -2.1 ps at the end), and
# signoff-09 missed by 2.1 ps on a data macro's write data behind a hold
# buffer of 127 ps; with 5 ps the same layout ended at +4.0 ps on the
# flow's extraction and +4.4 ps in sign-off's slack check (route-30).
export ROUTED_LAST_SETUP_MARGIN = 5
# After the last round, SLVT cells go back to LVT while their outputs keep
# this much setup slack (ps), until SLVT is this share of the cells. The
# repairs before routing closed timing on route-33 with 31% of the cells in
# SLVT, against the specification's 28%.
export VT_RECOVERY_MARGIN = 30
export SLVT_TARGET_PCT = 26

# Global and detailed routing
# The last overflow of global routing is left to detailed routing, which
# reports what it cannot mend.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export PRE_GLOBAL_ROUTE_TCL = $(HOOK_DIR)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(HOOK_DIR)/global_route_done.tcl
export POST_DETAIL_ROUTE_TCL = $(HOOK_DIR)/detail_route_done.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# Final views
# The register file macros come without a layout, so the GDS merge leaves
# their cells empty.
export GDS_ALLOW_EMPTY = fake.*
export PRE_FINAL_REPORT_TCL = $(HOOK_DIR)/final_report.tcl
export POST_FINAL_REPORT_TCL = $(HOOK_DIR)/final_summary.tcl
