# Flow settings for packet_buffer on ASAP7, through detailed placement

export DESIGN_NAME = packet_buffer
export PLATFORM = asap7
export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export HOOK_DIR = $(PROJECT_DIR)/flow

# Inputs
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/synth/packet_buffer.v
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export FLOW_SDC = $(SDC_FILE)
export CORNER = WC

# Synthesis maps to RVT and LVT. Timing repair may also take SLVT cells, which
# the specification allows for at most 28% of the cells.
export ASAP7_USE_VT = RVT LVT SLVT

# SRAM macros
MACRO_NAMES = fakeram_256x128 fakeregfile_128x64 fakeregfile_32x46
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Floorplan
# The first outline is thrown away by the floorplan hook, which sets the
# frozen outline.
export CORE_UTILIZATION = 40
export CORE_ASPECT_RATIO = 0.5
export CORE_MARGIN = 2.16
export FOOTPRINT_TCL = $(HOOK_DIR)/floorplan.tcl
# Channel between the two macros of a data column, in um
export COLUMN_CHANNEL = 14.0
export IO_CONSTRAINTS = $(HOOK_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(HOOK_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(HOOK_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(HOOK_DIR)/channels.tcl
# The pin bands of the link and state macros reach this far (um) past both
# ends of the pin edge, under the macro too. On route-20, 138 violations
# stood within 12 um below link macro 1's pin corner, on M2 to M6.
export PIN_BAND_REACH = 10.0
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export TAPCELL_TCL = $(HOOK_DIR)/taps.tcl
export PDN_TCL = $(HOOK_DIR)/grid.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
# The standard cells fill about a quarter of the room beside the macros. At
# a density of 0.62 the placer packed them at the centre, and global routing
# ended with 5,544 gcell edges short of tracks there, against 1,162 at 0.56,
# 9 at 0.50 and 3 at 0.45.
export PLACE_DENSITY = 0.45
# A site of room on each side of every cell, for pin access in the crowded
# centre
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export PRE_DETAIL_PLACE_TCL = $(HOOK_DIR)/padding.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(HOOK_DIR)/loop_margin.tcl
export LOOP_SETUP_MARGIN = 35
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(HOOK_DIR)/port_registers.tcl
export POST_GLOBAL_PLACE_TCL = $(HOOK_DIR)/scan_stitch.tcl
export TNS_END_PERCENT = 100
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(HOOK_DIR)/checks.tcl
# Repair keeps a fifth of each slew limit in hand: on route-19, seven pins
# that the estimate put under the limit measured 0.388 ns at sign-off
# against 0.32, on wires of 130 um.
export SLEW_MARGIN = 20
# Repeaters on every wire longer than this (um), before timing repair. On
# route-19 link macro 0's read data ran 199 um to the head loop without one,
# 135 ps of wire delay at SS on the worst path of signoff-02. At 100 um the
# global routes had 5,104 tracks over 115% and -94.5 ps of setup, against
# 9,897 and -136.5 ps without repeaters and 5,705 and -117.1 ps at 70 um
# (runs/route-20.rst).
export MAX_WIRE_LENGTH = 100
export POST_RESIZE_TCL = $(HOOK_DIR)/wire_length.tcl
export OR_SEED = 1
export SKIP_REPORT_METRICS = 1
