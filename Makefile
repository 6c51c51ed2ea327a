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
# The layout repeats exactly only at a fixed thread count, and the run
# records were made at four.
FLOW_THREADS ?= 4

FUNC_SDC = constraints/func.sdc
SHIFT_SDC = constraints/shift.sdc

# RTL in elaboration order
RTL_SOURCES = \
  rtl/pb_pkg.sv \
  $(filter-out rtl/pb_pkg.sv rtl/packet_buffer.sv,$(sort $(wildcard rtl/*.sv))) \
  rtl/packet_buffer.sv

# Libraries of the cells the netlist may hold at one corner (SS, TT or FF),
# and the macros
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
cell_libs = $(foreach vt,R L SL,\
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz)
CELL_LIBS_SLOW = $(call cell_libs,SS)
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
# broken rules, each of which must fail. The models run in CI, the broken rules outside it.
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
	! PLACED_DEF=tests/cases/bad_pin_band.def $(CHECK) > $(BUILD_DIR)/check_bad_pin_band.log 2>&1
	grep 'FLOORPLAN CHECK FAILED: row ROW_0 enters the pin band' $(BUILD_DIR)/check_bad_pin_band.log
	grep 'FLOORPLAN CHECK FAILED: row ROW_1 enters the pin band' $(BUILD_DIR)/check_bad_pin_band.log
	grep 'FLOORPLAN CHECK FAILED: cell filler_cell stands in the pin band' $(BUILD_DIR)/check_bad_pin_band.log

# Proof that the drop mode set for a refused start has its low bit clear, and its
# failure on a placement that cuts a packet within its first beat
.PHONY: placement-proof placement-proof-bad
FORMAL_DIR = $(BUILD_DIR)/formal

placement-proof: | $(FORMAL_DIR)/
	sby -f -d $(FORMAL_DIR)/placement_drop tests/formal/placement_drop.sby proof | grep -E 'summary|DONE'

placement-proof-bad: | $(FORMAL_DIR)/
	sed "s/!new_packet \&\& limit_at\[i\]/(new_packet ? length == 10'd4 : limit_at[i])/" rtl/pb_placement.sv \
	  > $(FORMAL_DIR)/pb_placement_bad.sv
	! cmp -s rtl/pb_placement.sv $(FORMAL_DIR)/pb_placement_bad.sv
	! sby -f -d $(FORMAL_DIR)/placement_drop_bad tests/formal/placement_drop.sby bad > $(FORMAL_DIR)/placement_drop_bad.log 2>&1
	grep -m 1 'Assert failed' $(FORMAL_DIR)/placement_drop_bad.log

ci: function placement-proof placement-proof-bad bank-test bank-test-bad model synth place equivalence early floorplan-check floorplan-check-bad

clean-flow:
	rm -rf $(FLOW_WORK)

# Clock tree, timing repair at both corners, routing, fill and GDS. Each
# stage goes on from the database of the one before and leaves a DEF of its
# own beside it. After a change of a later stage's scripts alone,
# make -o $(FLOW_RESULTS)/placed.def keeps the placement.
.PHONY: cts grt route gds

# Cells that the repairs from the clock tree on must not take: the
# platform's list, which bars every cell with a fractional drive (xp), less
# the hold buffers HB1xp67 to HB4xp67, which give 1.1 to 1.7 times the delay
# of BUFx2 for their area at FF (runs/route-33.rst)
ROUTE_DONT_USE = *x1p*_ASAP7* A*xp*_ASAP7* F*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* \
  M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG*
ORFS_ROUTE = $(MAKE) -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/route.mk) \
  WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_THREADS) $(ORFS_ROUTE_TOOLS) DONT_USE_CELLS='$(ROUTE_DONT_USE)' \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc
ROUTE_COMMON = flow/route.mk flow/wire_rc.tcl flow/clock_nets.tcl flow/layout_report.tcl \
  flow/modes.tcl flow/scan_enable.tcl $(SHIFT_SDC)

# The tree starts from the placement after its timing repair
$(FLOW_RESULTS)/cts.def: $(FLOW_RESULTS)/placed.def $(ROUTE_COMMON) flow/clock_tree.tcl flow/clock_repair.tcl flow/apb_clock.tcl \
  flow/scan_order.tcl flow/clock_trunks.tcl flow/trunk_balance.tcl
	cp $(FLOW_RESULTS)/3_6_place_repair_timing.odb $(FLOW_RESULTS)/3_place.odb
	$(ORFS_ROUTE) do-cts
	cat $(FLOW_REPORTS)/cts_summary.txt

$(FLOW_RESULTS)/grt.def: $(FLOW_RESULTS)/cts.def flow/route_layers.tcl flow/global_route_done.tcl tools/trunk_layers.tcl tools/clock_balance.tcl
	$(ORFS_ROUTE) do-grt
	cat $(FLOW_REPORTS)/grt_summary.txt

$(FLOW_RESULTS)/route.def: $(FLOW_RESULTS)/grt.def flow/detail_route_done.tcl flow/eco.tcl flow/macro_clocks.tcl \
  flow/register_clocks.tcl flow/late_gates.tcl flow/vt_recovery.tcl
	$(ORFS_ROUTE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The final report writes the final database, DEF and netlist before it
# extracts, and extraction refuses a layout with shorts. The GDS is then
# still made, so that sign-off can report the faults, and the refusal is
# kept in final_report.failed, which fails make signoff.
$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/route.def flow/final_report.tcl flow/final_summary.tcl
	rm -f $(FLOW_RESULTS)/final_report.failed
	$(ORFS_ROUTE) do-finish || { echo "final report stopped" > $(FLOW_RESULTS)/final_report.failed; \
	  grep -h -E '^(\[ERROR|Error)' $(FLOW_WORK)/logs/asap7/packet_buffer/base/6_report.log \
	  >> $(FLOW_RESULTS)/final_report.failed; true; }
	test -s $(FLOW_RESULTS)/6_final.def
	$(ORFS_ROUTE) do-gds
	if [ -f $(FLOW_RESULTS)/final_report.failed ]; then \
	  echo "final report failed:"; cat $(FLOW_RESULTS)/final_report.failed; \
	else cat $(FLOW_REPORTS)/final_summary.txt; fi

cts: $(FLOW_RESULTS)/cts.def
grt: $(FLOW_RESULTS)/grt.def
route: $(FLOW_RESULTS)/route.def
gds: $(FLOW_RESULTS)/6_final.gds

# Whole sign-off
# The layout from the netlist to GDS, every check of the sign-off command in
# both modes at both corners, the project's own checks of what the command
# does not measure, and the hand-off views. Each step runs even when one
# before it fails, and the target fails when any of them did. SIGNOFF OPEN
# (every failure on signoff/pending) counts as a pass of the command.
.PHONY: signoff own-checks own-checks-bad layout-check clock-check layout-check-bad clock-check-bad

SIGNOFF_DIR = $(BUILD_DIR)/signoff
SIGNOFF_JOBS ?= 3
# --record writes the run's figures to runs/signoff.csv
SIGNOFF_ARGS ?=
FINAL_DEF = $(FLOW_RESULTS)/6_final.def
OPENROAD_CHECK = PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_splash -exit

# Extracted parasitics of the sign-off run, one SPEF per corner. The flow's
# own extraction writes none for a layout with shorts, so the clock check
# and the hand-off views take these.
SIGNOFF_PARASITICS ?= $(SIGNOFF_DIR)/parasitics
CLOCK_SPEF ?= $(SIGNOFF_PARASITICS)/SS.spef

signoff: $(FLOW_RESULTS)/6_final.gds
	status=0; \
	signoff run signoff/packet_buffer.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR) \
	  > $(BUILD_DIR)/signoff.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF)' $(BUILD_DIR)/signoff.log; \
	$(MAKE) -k own-checks || status=1; \
	if [ -f $(FLOW_RESULTS)/final_report.failed ]; then \
	  echo "FAIL final report: $$(tail -1 $(FLOW_RESULTS)/final_report.failed)"; status=1; fi; \
	if [ -f $(FLOW_RESULTS)/route_open.txt ]; then \
	  echo "FAIL detailed routing: $$(head -1 $(FLOW_RESULTS)/route_open.txt)"; status=1; fi; \
	$(MAKE) views || status=1; \
	exit $$status

own-checks: layout-check clock-check scan-shift four-state
own-checks-bad: layout-check-bad clock-check-bad scan-shift-bad four-state-bad

# Outline, utilization, hold buffers, SLVT share and pins of the final layout
layout-check: $(FINAL_DEF)
	LAYOUT_DEF=$(FINAL_DEF) $(OPENROAD_CHECK) scripts/check_layout.tcl 2>&1 \
	  | tee $(BUILD_DIR)/layout-check.log | grep -E '^(die|standard|tap|macros|core|utilization|hold|slvt|north|layout|LAYOUT)'

# Clock insertion, skew and port registers at SS on the extracted wires, and
# the insertion-delay report of the hand-off with every clock pin beside it
clock-check: $(FINAL_DEF)
	LAYOUT_DEF=$(FINAL_DEF) SPEF=$(CLOCK_SPEF) CLOCK_REPORT=$(BUILD_DIR)/clock_insertion_ss.rpt \
	  CLOCK_PINS=$(BUILD_DIR)/clock_insertion_ss_pins.rpt THREADS=$(CHECK_THREADS) \
	  $(OPENROAD_CHECK) scripts/clock_insertion.tcl > $(BUILD_DIR)/clock-check.log 2>&1; \
	  status=$$?; cat $(BUILD_DIR)/clock_insertion_ss.rpt; grep 'CHECK FAILED' $(BUILD_DIR)/clock-check.log; \
	  exit $$status

# Each check must fail on a bad input: a small layout that misses every area,
# cell mix and pin target, and the final layout with 80 ps more latency on
# both clocks
layout-check-bad:
	! LAYOUT_DEF=tests/cases/bad_layout.def $(OPENROAD_CHECK) scripts/check_layout.tcl \
	  > $(BUILD_DIR)/layout-check-bad.log 2>&1
	grep 'LAYOUT CHECK FAILED' $(BUILD_DIR)/layout-check-bad.log

clock-check-bad: $(FINAL_DEF)
	! LAYOUT_DEF=$(FINAL_DEF) SPEF=$(CLOCK_SPEF) SDC="$(FUNC_SDC) tests/cases/clock_latency.sdc" \
	  CLOCK_REPORT=$(BUILD_DIR)/clock_insertion_bad.rpt THREADS=$(CHECK_THREADS) \
	  $(OPENROAD_CHECK) scripts/clock_insertion.tcl > $(BUILD_DIR)/clock-check-bad.log 2>&1
	grep 'CLOCK CHECK FAILED: insertion' $(BUILD_DIR)/clock-check-bad.log
	grep 'CLOCK CHECK FAILED: pclk insertion' $(BUILD_DIR)/clock-check-bad.log

# Hand-off views
# GDS, netlist, abstract, timing models at SS and FF, parasitics at every
# sign-off corner and one stand-alone SDC per mode, all from the final
# layout into build/views. FLOW_WORK and SIGNOFF_PARASITICS can name an
# earlier run, which is only read.
.PHONY: views views-check-bad

VIEWS_DIR = $(BUILD_DIR)/views
VIEW_THREADS ?= 2
FINAL_ODB = $(FLOW_RESULTS)/6_final.odb
FINAL_NETLIST = $(FLOW_RESULTS)/6_final.v
SPEF_CORNERS = SS TT FF
MODEL_CORNERS = SS FF
MODES = func shift

VIEWS = $(addprefix $(VIEWS_DIR)/packet_buffer,.gds .v .lef $(MODEL_CORNERS:%=_%.lib) \
  $(SPEF_CORNERS:%=_%.spef) $(MODES:%=_%.sdc))

include tools/views.mk

# Abstract against the netlist and the outline, models against each other,
# and each SDC loaded with the netlist alone
VIEWS_CHECK = python3 scripts/check_views.py --netlist $(VIEWS_DIR)/packet_buffer.v --def $(FINAL_DEF) \
  --lef $(VIEWS_DIR)/packet_buffer.lef \
  --liberty $(foreach corner,$(MODEL_CORNERS),$(corner)=$(VIEWS_DIR)/packet_buffer_$(corner).lib) \
  --sdc $(MODES:%=$(VIEWS_DIR)/packet_buffer_%.sdc) --model-sdc $(VIEWS_DIR)/model_func.sdc

# A line that sources a file, which no stand-alone SDC may hold
SOURCE_LINE = '^[[:space:]]*source[[:space:]]'

views: $(VIEWS)
	$(VIEWS_CHECK)
	! grep -n $(SOURCE_LINE) $(MODES:%=$(VIEWS_DIR)/packet_buffer_%.sdc)
	$(foreach mode,$(MODES),$(call sdc_load,$(VIEWS_DIR)/packet_buffer_$(mode).sdc,$(VIEWS_DIR)/sdc_load_$(mode).log) &&) true
	ls -l $(VIEWS)

# The GDS has a rule of its own, which would rebuild the layout, so its copy
# follows the final database instead
$(VIEWS_DIR)/packet_buffer.gds: $(FINAL_ODB) | $(VIEWS_DIR)/
	test -s $(FLOW_RESULTS)/6_final.gds || { echo "no GDS beside $(FINAL_ODB)"; exit 1; }
	cp $(FLOW_RESULTS)/6_final.gds $@

$(VIEWS_DIR)/packet_buffer.v: $(FINAL_NETLIST) | $(VIEWS_DIR)/
	cp $< $@

$(VIEWS_DIR)/packet_buffer_%.spef: $(SIGNOFF_PARASITICS)/%.spef | $(VIEWS_DIR)/
	cp $< $@

# One mode's SDC with the sign-off helper's port budgets turned into
# reference pins at SS. OpenROAD resolves them as the sign-off command does,
# whereas the layout tool chose another reference register for clk.
$(VIEWS_DIR)/packet_buffer_%.sdc: constraints/%.sdc $(FINAL_NETLIST) $(SIGNOFF_PARASITICS)/SS.spef \
  scripts/write_sdc.tcl | $(VIEWS_DIR)/
	MODE_SDC=$< FINAL_NETLIST=$(FINAL_NETLIST) SPEF=$(SIGNOFF_PARASITICS)/SS.spef \
	  LIBERTY="$(CELL_LIBS_SLOW) $(MACRO_LIBS)" STANDALONE_SDC=$@ THREADS=$(VIEW_THREADS) \
	  $(OPENROAD_CHECK) scripts/write_sdc.tcl > $(VIEWS_DIR)/sdc_$*.log 2>&1 \
	  || (tail -20 $(VIEWS_DIR)/sdc_$*.log; exit 1)
	grep 'worst' $(VIEWS_DIR)/sdc_$*.log

# The timing models come from mode func without input drivers
$(VIEWS_DIR)/model_func.sdc: $(VIEWS_DIR)/packet_buffer_func.sdc
	sed '/^set_driving_cell/d' $< > $@

# Load one stand-alone SDC with the netlist alone
# $(call sdc_load,SDC,LOG)
sdc_load = { LIBERTY="$(CELL_LIBS_SLOW) $(MACRO_LIBS)" NETLIST=$(VIEWS_DIR)/packet_buffer.v SDC=$(1) \
  sta -no_splash -exit scripts/check_sdc.tcl > $(2) 2>&1; status=$$?; tail -3 $(2); test $$status = 0; }

# The views check must fail on views broken in each way it guards against
VIEWS_BAD = $(VIEWS_DIR)/bad
views-check-bad: $(VIEWS)
	rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)
	sed '/^  PIN VDD/,/^  END VDD/s/LAYER M9/LAYER M8/' $(VIEWS_DIR)/packet_buffer.lef > $(VIEWS_BAD)/supply_m8.lef
	sed '/^  PIN ingress_data\[5\]$$/,/^  END ingress_data\[5\]$$/d' $(VIEWS_DIR)/packet_buffer.lef > $(VIEWS_BAD)/pin_missing.lef
	{ echo 'source /opt/signoff/sdc.tcl'; cat $(VIEWS_DIR)/packet_buffer_func.sdc; } > $(VIEWS_BAD)/sourcing.sdc
	sed '0,/-reference_pin \[get_pins {[^}]*}\]/s//-reference_pin [get_pins {no_such_register\/CLK}]/' \
	  $(VIEWS_DIR)/packet_buffer_func.sdc > $(VIEWS_BAD)/missing_pin.sdc
	$(call views_bad,supply_m8,--lef $(VIEWS_BAD)/supply_m8.lef,VDD is)
	$(call views_bad,pin_missing,--lef $(VIEWS_BAD)/pin_missing.lef,ports have no pin)
	$(call views_bad,slow_fast,--liberty SS=$(VIEWS_DIR)/packet_buffer_SS.lib FF=$(VIEWS_DIR)/packet_buffer_SS.lib,not faster)
	$(call views_bad,sourcing,--sdc $(VIEWS_BAD)/sourcing.sdc,sources)
	grep -n $(SOURCE_LINE) $(VIEWS_BAD)/sourcing.sdc
	$(call views_bad,driving_cell,--model-sdc $(VIEWS_DIR)/packet_buffer_func.sdc,set_driving_cell)
	! $(call sdc_load,$(VIEWS_BAD)/missing_pin.sdc,$(VIEWS_BAD)/missing_pin.log)
	grep -q 'SDC CHECK FAILED' $(VIEWS_BAD)/missing_pin.log
	@echo "views check failed on every bad view, as it must"

# The views check with one view swapped for a broken one
# $(call views_bad,NAME,OPTION AND FILE,MESSAGE)
define views_bad
! $(VIEWS_CHECK) $(2) > $(VIEWS_BAD)/$(1).log 2>&1
grep 'VIEWS CHECK FAILED: .*$(3)' $(VIEWS_BAD)/$(1).log
endef
