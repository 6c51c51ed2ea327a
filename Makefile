# Packet buffer slice: synthesis, layout through placement, checks

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
BUILD_DIR = build
SYNTH_DIR = $(BUILD_DIR)/synth
FLOW_WORK ?= $(abspath $(BUILD_DIR))/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/packet_buffer/base
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/packet_buffer/base
FLOW_CONFIG = $(abspath flow/config.mk)
FLOW_THREADS ?= 8

FUNC_SDC = constraints/func.sdc
SHIFT_SDC = constraints/shift.sdc

# RTL in elaboration order
RTL_SOURCES = \
  rtl/pb_pkg.sv \
  $(filter-out rtl/pb_pkg.sv rtl/packet_buffer.sv,$(sort $(wildcard rtl/*.sv))) \
  rtl/packet_buffer.sv

# Slow corner libraries of the cells the netlist may hold, and the macros
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
CELL_LIBS_SLOW = $(foreach vt,R L SL,\
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz)
MACRO_LIBS = $(foreach macro,fakeram_256x128 fakeregfile_128x64 fakeregfile_32x46,$(LIB_DIR)/$(macro).lib)

.PHONY: all ci function model model-broken synth place picture equivalence early floorplan-check floorplan-check-bad clean-flow

all: place

%/:
	mkdir -p $@

include tools/tools.mk
include tools/checks.mk
include tools/units.mk

# Lock, design description, testbench, coverage and mutants on the RTL
function:
	signoff run signoff/packet_buffer.toml --only lock,design,bench,coverage,mutants -j 6 --out $(BUILD_DIR)/signoff-function

# Murphi models of cell ownership and of the pipelines, and the models with
# broken rules, each of which must fail. Both outside CI.
model:
	$(MAKE) -C model model

model-broken:
	$(MAKE) -C model broken

# Synthesis
synth: $(SYNTH_DIR)/packet_buffer.v

# Layout through detailed placement and its timing repair. The netlist and
# constraints go to the flow as its own synthesis results, which make must
# not redo.
ORFS = $(MAKE) -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
  WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_THREADS) $(ORFS_TOOLS) \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

$(FLOW_RESULTS)/placed.def $(FLOW_RESULTS)/placed.v &: $(SYNTH_DIR)/packet_buffer.v $(FUNC_SDC) $(filter-out flow/picture.tcl,$(wildcard flow/*))
	rm -rf $(FLOW_WORK) && mkdir -p $(FLOW_RESULTS)
	cp $(SYNTH_DIR)/packet_buffer.v $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) place_repair_timing
	cat $(FLOW_REPORTS)/placed_summary.txt

place: $(FLOW_RESULTS)/placed.def

# Layout picture
picture: doc/placement.png

doc/placement.png: $(FLOW_RESULTS)/placed.def flow/picture.tcl flow/shrink_picture.py
	PLACED_DEF=$(FLOW_RESULTS)/placed.def PICTURE=$(abspath $(BUILD_DIR))/placement.png PLATFORM_DIR=$(PLATFORM_DIR) \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit flow/picture.tcl > $(BUILD_DIR)/picture.log 2>&1 \
	  || (tail -20 $(BUILD_DIR)/picture.log; exit 1)
	python3 flow/shrink_picture.py $(BUILD_DIR)/placement.png $@

# Constraints and taps on the placed layout
early: $(FLOW_RESULTS)/placed.def
	signoff run signoff/packet_buffer.toml --early $(FLOW_RESULTS)/placed.def --out $(BUILD_DIR)/signoff-early

# Floorplan and scan targets, and the check's own failure on a bad floorplan
CHECK = PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_splash -exit scripts/check_floorplan.tcl

floorplan-check: $(FLOW_RESULTS)/placed.def
	PLACED_DEF=$(FLOW_RESULTS)/placed.def $(CHECK)

floorplan-check-bad:
	! PLACED_DEF=tests/cases/bad_floorplan.def $(CHECK) > $(BUILD_DIR)/check_bad.log 2>&1
	grep -c 'FLOORPLAN CHECK FAILED' $(BUILD_DIR)/check_bad.log

ci: function synth place equivalence early floorplan-check floorplan-check-bad

clean-flow:
	rm -rf $(FLOW_WORK)

# Clock tree, timing repair at both corners, routing, fill and GDS. Each
# stage goes on from the database of the one before and leaves a DEF of its
# own beside it. After a change of a later stage's scripts alone,
# make -o $(FLOW_RESULTS)/placed.def keeps the placement.
.PHONY: cts grt route gds

ORFS_ROUTE = $(MAKE) -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/route.mk) \
  WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_THREADS) $(ORFS_ROUTE_TOOLS) \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc
ROUTE_COMMON = flow/route.mk flow/wire_rc.tcl flow/clock_nets.tcl flow/layout_report.tcl

# The tree starts from the placement after its timing repair
$(FLOW_RESULTS)/cts.def: $(FLOW_RESULTS)/placed.def $(ROUTE_COMMON) flow/clock_tree.tcl flow/clock_repair.tcl
	cp $(FLOW_RESULTS)/3_6_place_repair_timing.odb $(FLOW_RESULTS)/3_place.odb
	$(ORFS_ROUTE) do-cts
	cat $(FLOW_REPORTS)/cts_summary.txt

$(FLOW_RESULTS)/grt.def: $(FLOW_RESULTS)/cts.def flow/route_layers.tcl flow/global_route_done.tcl tools/trunk_layers.tcl tools/clock_balance.tcl
	$(ORFS_ROUTE) do-grt
	cat $(FLOW_REPORTS)/grt_summary.txt

$(FLOW_RESULTS)/route.def: $(FLOW_RESULTS)/grt.def flow/detail_route_done.tcl
	$(ORFS_ROUTE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/route.def flow/final_report.tcl flow/final_summary.tcl
	$(ORFS_ROUTE) do-finish do-gds
	cat $(FLOW_REPORTS)/final_summary.txt

cts: $(FLOW_RESULTS)/cts.def
grt: $(FLOW_RESULTS)/grt.def
route: $(FLOW_RESULTS)/route.def
gds: $(FLOW_RESULTS)/6_final.gds

# Whole sign-off
# The layout from the netlist to GDS, every check of the sign-off command in
# both modes at both corners, and the project's own checks of what the
# command does not measure. Each step runs even when one before it fails,
# and the target fails when any of them did. SIGNOFF OPEN (every failure on
# signoff/pending) counts as a pass of the command.
.PHONY: signoff own-checks own-checks-bad layout-check clock-check layout-check-bad clock-check-bad

SIGNOFF_DIR = $(BUILD_DIR)/signoff
SIGNOFF_JOBS ?= 3
FINAL_DEF = $(FLOW_RESULTS)/6_final.def
FINAL_SPEF = $(FLOW_RESULTS)/6_final.spef
OPENROAD_CHECK = PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_splash -exit

signoff: $(FLOW_RESULTS)/6_final.gds
	status=0; \
	signoff run signoff/packet_buffer.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR) \
	  > $(BUILD_DIR)/signoff.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF)' $(BUILD_DIR)/signoff.log; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

own-checks: layout-check clock-check scan-shift four-state
own-checks-bad: layout-check-bad clock-check-bad scan-shift-bad four-state-bad

# Outline, utilization, hold buffers, SLVT share and pins of the final layout
layout-check: $(FINAL_DEF)
	LAYOUT_DEF=$(FINAL_DEF) $(OPENROAD_CHECK) scripts/check_layout.tcl 2>&1 \
	  | tee $(BUILD_DIR)/layout-check.log | grep -E '^(die|standard|tap|macros|core|utilization|hold|slvt|north|layout|LAYOUT)'

# Clock insertion, skew and port registers at SS on the extracted wires, and
# the insertion-delay report of the hand-off
clock-check: $(FINAL_DEF)
	LAYOUT_DEF=$(FINAL_DEF) SPEF=$(FINAL_SPEF) CLOCK_REPORT=$(BUILD_DIR)/clock_insertion_ss.rpt \
	  $(OPENROAD_CHECK) scripts/clock_insertion.tcl > $(BUILD_DIR)/clock-check.log 2>&1; \
	  status=$$?; cat $(BUILD_DIR)/clock_insertion_ss.rpt; grep 'CHECK FAILED' $(BUILD_DIR)/clock-check.log; \
	  exit $$status

# Each check must fail on a bad input: a small layout that misses every area,
# cell mix and pin target, and the final layout with 80 ps more clock latency
layout-check-bad:
	! LAYOUT_DEF=tests/cases/bad_layout.def $(OPENROAD_CHECK) scripts/check_layout.tcl \
	  > $(BUILD_DIR)/layout-check-bad.log 2>&1
	grep 'LAYOUT CHECK FAILED' $(BUILD_DIR)/layout-check-bad.log

clock-check-bad: $(FINAL_DEF)
	! LAYOUT_DEF=$(FINAL_DEF) SPEF=$(FINAL_SPEF) SDC="$(FUNC_SDC) tests/cases/clock_latency.sdc" \
	  CLOCK_REPORT=$(BUILD_DIR)/clock_insertion_bad.rpt \
	  $(OPENROAD_CHECK) scripts/clock_insertion.tcl > $(BUILD_DIR)/clock-check-bad.log 2>&1
	grep 'CLOCK CHECK FAILED' $(BUILD_DIR)/clock-check-bad.log
