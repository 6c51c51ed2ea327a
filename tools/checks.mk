# Scan shift and four-state reset simulations of the scan-stitched netlist

POPPY ?= poppy

# Netlist and flow chain list under test, and the work folder. Each can come
# from the environment, e.g. the placed netlist of an earlier run.
CHECK_NETLIST ?= $(FLOW_RESULTS)/6_final.v
CHECK_CHAINS ?= $(FLOW_RESULTS)/scan_chains.txt
CHECK_DIR ?= $(abspath $(BUILD_DIR))/checks-sim
CHECK_THREADS ?= 4

CELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell
MACRO_MODELS = $(abspath $(wildcard tb/macros/fake*.sv))

# The PDK's cell models come in four states with their timing left out, so the
# netlist starts from X and clock trees add no delay
SIM_OPTIONS = -nospecify --threads $(CHECK_THREADS)
TIMED = /usr/bin/time -f '%e s, %M KB'

SCAN_SHIFT_BAD = $(addprefix $(CHECK_DIR)/bad/,scan-swap.shift scan-cut.shift)
SCAN_TRACE_BAD = $(CHECK_DIR)/bad/lockup-bypass.trace
FOUR_STATE_BAD = $(addprefix $(CHECK_DIR)/bad/,reset-open.four output-open.four)

.PHONY: scan-shift scan-shift-bad four-state four-state-bad $(SCAN_SHIFT_BAD) $(SCAN_TRACE_BAD) \
  $(FOUR_STATE_BAD)

# Models of the cells in one netlist, and the simulator's file list
# $(call netlist_files,NETLIST,FOLDER,TESTBENCH)
define netlist_files
test -f $(1) || { echo "no netlist $(1)"; exit 1; }
rm -rf $(2) && mkdir -p $(2)
python3 tb/cell_models.py $(1) --pdk-models $(CELL_MODELS) --macros $(MACRO_MODELS) \
  --out $(2)/cells > $(2)/cells.log || { cat $(2)/cells.log; exit 1; }
printf '%s\n' -f $(2)/cells/cells.f $(MACRO_MODELS) $(abspath $(1)) $(abspath $(3)) > $(2)/files.f
endef

# Chain trace against the flow's list, then the shift simulation with the
# traced parities and the listed lengths. Both run even if the trace fails,
# and each leaves its exit status beside its log.
# $(call scan_shift,NETLIST,CHAIN LIST,FOLDER)
define scan_shift
$(call netlist_files,$(1),$(3),tb/scan_shift_tb.sv)
$(TIMED) -o $(3)/trace.time python3 scripts/scan_chains.py $(1) --list $(2) \
  --spec $(3)/chains.mem --traced $(3)/traced.txt > $(3)/trace.log 2>&1; echo $$? > $(3)/trace.status
$(TIMED) -o $(3)/sim.time $(POPPY) sim -f $(3)/files.f --top scan_shift_tb $(SIM_OPTIONS) \
  +chains=$(3)/chains.mem > $(3)/sim.log 2>&1; echo $$? > $(3)/sim.status
cat $(3)/trace.log
{ grep -E '^chain [0-9]+:' $(3)/sim.log | head -8; sed -n '/^chain  *length/,$$p' $(3)/sim.log; } || true
echo "trace $$(tail -1 $(3)/trace.time), exit $$(cat $(3)/trace.status); shift $$(tail -1 $(3)/sim.time), exit $$(cat $(3)/sim.status)"
endef

# $(call four_state,NETLIST,FOLDER)
define four_state
$(call netlist_files,$(1),$(2),tb/four_state_tb.sv)
$(TIMED) -o $(2)/sim.time $(POPPY) sim -f $(2)/files.f --top four_state_tb $(SIM_OPTIONS) \
  > $(2)/sim.log 2>&1; echo $$? > $(2)/sim.status
{ grep -E ' is [xz]+$$' $(2)/sim.log | head -12; sed -n '/^output /,$$p' $(2)/sim.log; } || true
echo "four-state $$(tail -1 $(2)/sim.time), exit $$(cat $(2)/sim.status)"
endef

scan-shift:
	$(call scan_shift,$(CHECK_NETLIST),$(CHECK_CHAINS),$(CHECK_DIR)/scan-shift)
	test "$$(cat $(CHECK_DIR)/scan-shift/trace.status)$$(cat $(CHECK_DIR)/scan-shift/sim.status)" = 00

four-state:
	$(call four_state,$(CHECK_NETLIST),$(CHECK_DIR)/four-state)
	test "$$(cat $(CHECK_DIR)/four-state/sim.status)" = 0

scan-shift-bad: $(SCAN_SHIFT_BAD) $(SCAN_TRACE_BAD)

# Each of these must fail both the trace and the shift
$(SCAN_SHIFT_BAD): $(CHECK_DIR)/bad/%.shift:
	mkdir -p $(CHECK_DIR)/bad
	python3 tests/cases/bad_netlists.py $* $(CHECK_NETLIST) $(CHECK_DIR)/bad/$*.v --list $(CHECK_CHAINS)
	$(call scan_shift,$(CHECK_DIR)/bad/$*.v,$(CHECK_CHAINS),$(CHECK_DIR)/bad/$*)
	grep -q 'SCAN TRACE FAILED' $(CHECK_DIR)/bad/$*/trace.log
	grep -q 'SCAN SHIFT FAILED' $(CHECK_DIR)/bad/$*/sim.log
	test "$$(cat $(CHECK_DIR)/bad/$*/trace.status)" != 0 -a "$$(cat $(CHECK_DIR)/bad/$*/sim.status)" != 0
	@echo "$*: trace and shift failed, as they must"

# A chain without its lockup latch still shifts in a simulation without
# delays, so only the trace must fail on it
$(SCAN_TRACE_BAD): $(CHECK_DIR)/bad/%.trace:
	mkdir -p $(CHECK_DIR)/bad
	python3 tests/cases/bad_netlists.py $* $(CHECK_NETLIST) $(CHECK_DIR)/bad/$*.v --list $(CHECK_CHAINS)
	$(call scan_shift,$(CHECK_DIR)/bad/$*.v,$(CHECK_CHAINS),$(CHECK_DIR)/bad/$*)
	grep -q 'SCAN TRACE FAILED' $(CHECK_DIR)/bad/$*/trace.log
	test "$$(cat $(CHECK_DIR)/bad/$*/trace.status)" != 0
	@echo "$*: trace failed, as it must"

four-state-bad: $(FOUR_STATE_BAD)

$(FOUR_STATE_BAD): $(CHECK_DIR)/bad/%.four:
	mkdir -p $(CHECK_DIR)/bad
	python3 tests/cases/bad_netlists.py $* $(CHECK_NETLIST) $(CHECK_DIR)/bad/$*.v
	$(call four_state,$(CHECK_DIR)/bad/$*.v,$(CHECK_DIR)/bad/$*)
	grep -q 'FOUR STATE CHECK FAILED' $(CHECK_DIR)/bad/$*/sim.log
	test "$$(cat $(CHECK_DIR)/bad/$*/sim.status)" != 0
	@echo "$*: four-state check failed, as it must"
