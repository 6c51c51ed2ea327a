# Command lines of the team's synthesis, layout, simulation and equivalence tools

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy

# Synthesis, and the reference for the equivalence check from the same copy
# of the RTL, so that an edit during a run cannot split the two
# The RTL instantiates only the clock gate and the macros
REFERENCE_LIBS = $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(MACRO_LIBS)
SYNTH_THREADS ?= 8

$(SYNTH_DIR)/packet_buffer.v: $(RTL_SOURCES) $(FUNC_SDC) tools/synth.tcl | $(SYNTH_DIR)/
	rm -rf $(SYNTH_DIR)/rtl $(SYNTH_DIR)/stages && mkdir -p $(SYNTH_DIR)/rtl
	cp $(RTL_SOURCES) $(SYNTH_DIR)/rtl/
	printf '%s\n' $(abspath $(addprefix $(SYNTH_DIR)/rtl/,$(notdir $(RTL_SOURCES)))) > $(SYNTH_DIR)/sources.f
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(SYNTH_THREADS) $(GATESYN) tools/synth.tcl \
	  $(SYNTH_DIR) $(FUNC_SDC) $(SYNTH_DIR)/sources.f > $(SYNTH_DIR)/synth.log 2>&1 \
	  || (tail -40 $(SYNTH_DIR)/synth.log; exit 1)
	$(GATESYN) ref --top packet_buffer $(addprefix --lib ,$(REFERENCE_LIBS)) \
	  --remove-port scan_out -o $(SYNTH_DIR)/reference.v -f $(SYNTH_DIR)/sources.f \
	  > $(SYNTH_DIR)/reference.log 2>&1 || (tail -20 $(SYNTH_DIR)/reference.log; exit 1)
	grep -E '^(cells|registers|area|worst slack)' $(SYNTH_DIR)/synth.log

# Layout: the stock flow with the layout tool in place of openroad
ORFS_TOOLS = OPENROAD_EXE=$(LAYPNR)

# From the clock tree on, the trunks keep to their layers by the tool's own
# per-net layer range, and its tree repair evens out the clock on the
# global routes
ORFS_ROUTE_TOOLS = $(ORFS_TOOLS) TRUNK_LAYERS_TCL=$(abspath tools/trunk_layers.tcl) \
  CLOCK_BALANCE_TCL=$(abspath tools/clock_balance.tcl)

# One clock trunk stage, routed and extracted on a small layout of its own.
# OpenROAD's detailed router stalled on it in pin access, so the layout tool
# runs the script.
CLOCK_STAGE_DIR = $(BUILD_DIR)/clock_stage

.PHONY: clock-stage
clock-stage: scripts/clock_stage.tcl flow/wire_rc.tcl | $(CLOCK_STAGE_DIR)/
	PLATFORM_DIR=$(PLATFORM_DIR) STAGE_DIR=$(abspath $(CLOCK_STAGE_DIR)) \
	  STAGE_REPORT=$(abspath $(CLOCK_STAGE_DIR))/clock_stage.rpt WIRE_RC=$(abspath flow/wire_rc.tcl) \
	  $(LAYPNR) -exit scripts/clock_stage.tcl > $(CLOCK_STAGE_DIR)/clock_stage.log 2>&1
	cat $(CLOCK_STAGE_DIR)/clock_stage.rpt

# Equivalence of the placed, scan-stitched netlist with the RTL. The checker
# refuses paths through links and inputs in its working folder, so it runs in
# the real folder with its inputs one level down.
EQCHECK_DIR = $(shell mkdir -p $(BUILD_DIR) && realpath $(BUILD_DIR))/eqcheck
EQCHECK_LIBS = $(CELL_LIBS_SLOW) $(MACRO_LIBS)
EQCHECK_THREADS ?= 8

equivalence: $(FLOW_RESULTS)/placed.v $(SYNTH_DIR)/packet_buffer.v
	rm -rf $(EQCHECK_DIR) && mkdir -p $(EQCHECK_DIR)/in
	cp $(SYNTH_DIR)/reference.v $(EQCHECK_DIR)/in/ref.v
	cp $(SYNTH_DIR)/reference.v.boxes $(EQCHECK_DIR)/in/ref.v.boxes
	tclsh tools/drop_port.tcl scan_out $(FLOW_RESULTS)/placed.v $(EQCHECK_DIR)/in/placed.v
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/in/stages
	sed -e 's|@LIBS@|$(EQCHECK_LIBS:%=\x27%\x27,)|; s|,\]|]|; s|@THREADS@|$(EQCHECK_THREADS)|' tools/eqcheck.yaml \
	  > $(EQCHECK_DIR)/job.yaml
	cd $(EQCHECK_DIR) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -3 eqcheck.log; exit $$status

# Equivalence of the synthesized netlist with the RTL of another commit
# (REFERENCE_COMMIT), to prove that an RTL change keeps the function. The
# reference is written from that commit's rtl/, in the order of RTL_SOURCES.
# The bad target reads the aligner's first row from level 1 in the reference,
# and passes only when the checker finds the difference.
REFERENCE_COMMIT ?= HEAD
RTL_EQCHECK_DIR = $(shell mkdir -p $(BUILD_DIR) && realpath $(BUILD_DIR))/eqcheck-rtl
RTL_EQCHECK_BAD_DIR = $(RTL_EQCHECK_DIR)-bad
REFERENCE_BREAK = s/row_first\[c\] = level_data\[c\]\[0\]/row_first[c] = level_data[c][1]/

define rtl_equivalence_job
	rm -rf $(1) && mkdir -p $(1)/in
	git archive $(REFERENCE_COMMIT) rtl | tar -x -C $(1)
	$(2)
	{ echo $(1)/rtl/pb_pkg.sv; \
	  ls $(1)/rtl/*.sv | grep -v -e '/pb_pkg\.sv$$' -e '/packet_buffer\.sv$$' | LC_ALL=C sort; \
	  echo $(1)/rtl/packet_buffer.sv; } > $(1)/sources.f
	$(GATESYN) ref --top packet_buffer $(addprefix --lib ,$(REFERENCE_LIBS)) \
	  -o $(1)/in/ref.v -f $(1)/sources.f \
	  > $(1)/reference.log 2>&1 || (tail -20 $(1)/reference.log; exit 1)
	cp $(SYNTH_DIR)/packet_buffer.v $(1)/in/synth.v
	cp -r $(SYNTH_DIR)/stages $(1)/in/stages
	sed -e 's|@LIBS@|$(EQCHECK_LIBS:%=\x27%\x27,)|; s|,\]|]|; s|@THREADS@|$(EQCHECK_THREADS)|' \
	  -e 's|in/placed\.v|in/synth.v|' tools/eqcheck.yaml > $(1)/job.yaml
endef

.PHONY: equivalence-rtl equivalence-rtl-bad

equivalence-rtl: $(SYNTH_DIR)/packet_buffer.v
	$(call rtl_equivalence_job,$(RTL_EQCHECK_DIR),)
	cd $(RTL_EQCHECK_DIR) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -1 eqcheck.log; exit $$status

equivalence-rtl-bad: $(SYNTH_DIR)/packet_buffer.v
	$(call rtl_equivalence_job,$(RTL_EQCHECK_BAD_DIR),\
	  sed -i '$(REFERENCE_BREAK)' $(RTL_EQCHECK_BAD_DIR)/rtl/pb_aligner.sv && \
	  grep -q 'row_first\[c\] = level_data\[c\]\[1\]' $(RTL_EQCHECK_BAD_DIR)/rtl/pb_aligner.sv)
	cd $(RTL_EQCHECK_BAD_DIR) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -1 eqcheck.log; test $$status -eq 1

# Head loop paths of the placed database, and their slack and stage counts
.PHONY: loop-report
LOOP_REPORT = $(BUILD_DIR)/loop_placed.rpt

loop-report: $(FLOW_RESULTS)/placed.def
	PLATFORM_DIR=$(PLATFORM_DIR) PLACED_ODB=$(FLOW_RESULTS)/3_6_place_repair_timing.odb \
	  PLACED_SDC=$(FLOW_RESULTS)/3_place.sdc $(LAYPNR) -exit tools/loop_report.tcl 2>&1 \
	  | sed -n '/^=== /,$$p' > $(LOOP_REPORT)
	python3 scripts/loop_levels.py $(LOOP_REPORT)
