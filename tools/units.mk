# Unit simulation of one data bank against the reference of its arbitration

BANK_DIR ?= $(abspath $(BUILD_DIR))/bank-test
BANK_SEED ?= 1
BANK_CYCLES ?= 200000
BANK_MODELS = tb/macros/fakeram_256x128.sv tb/macros/ICGx1_ASAP7_75t_R.sv rtl/pb_data_ram.sv rtl/pb_clock_gate.sv
BANK_SIM = $(POPPY) sim --top pb_data_bank_tb --timescale 1ns/1ps --seed $(BANK_SEED) +cycles=$(BANK_CYCLES)

.PHONY: bank-test bank-test-bad

bank-test:
	mkdir -p $(BANK_DIR)
	$(BANK_SIM) rtl/pb_data_bank.sv $(BANK_MODELS) tb/pb_data_bank_tb.sv > $(BANK_DIR)/sim.log 2>&1 \
	  || { tail -20 $(BANK_DIR)/sim.log; exit 1; }
	grep -E '^data bank:|PASSED' $(BANK_DIR)/sim.log

# The test must fail on a bank whose due rule for a full buffer comes one
# cycle late
bank-test-bad:
	mkdir -p $(BANK_DIR)/bad
	sed 's/(DEADLINE - 2)/(DEADLINE - 1)/' rtl/pb_data_bank.sv > $(BANK_DIR)/bad/pb_data_bank.sv
	! cmp -s rtl/pb_data_bank.sv $(BANK_DIR)/bad/pb_data_bank.sv
	! $(BANK_SIM) $(BANK_DIR)/bad/pb_data_bank.sv $(BANK_MODELS) tb/pb_data_bank_tb.sv > $(BANK_DIR)/bad/sim.log 2>&1
	grep -m3 -E 'ERROR|FAILED' $(BANK_DIR)/bad/sim.log
	grep -q 'DATA BANK TEST FAILED' $(BANK_DIR)/bad/sim.log
	@echo "bank-test-bad: failed, as it must"
