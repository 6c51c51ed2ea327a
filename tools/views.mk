# Abstract and timing models of the final layout, written by the layout tool
# from its own database

# The whole outline with pins, obstructions and the M9 supply straps
$(VIEWS_DIR)/packet_buffer.lef: $(FINAL_ODB) scripts/write_abstract.tcl | $(VIEWS_DIR)/
	FINAL_ODB=$(FINAL_ODB) ABSTRACT_LEF=$@ THREADS=$(VIEW_THREADS) \
	  $(LAYPNR) -no_splash -exit scripts/write_abstract.tcl > $(VIEWS_DIR)/abstract.log 2>&1 \
	  || (tail -20 $(VIEWS_DIR)/abstract.log; exit 1)
	test -s $@

# One session for each corner, with that corner's cells and parasitics alone
$(VIEWS_DIR)/packet_buffer_%.lib: $(FINAL_ODB) $(SIGNOFF_PARASITICS)/%.spef $(VIEWS_DIR)/model_func.sdc \
  scripts/write_timing_model.tcl | $(VIEWS_DIR)/
	CORNER=$* FINAL_ODB=$(FINAL_ODB) SPEF=$(SIGNOFF_PARASITICS)/$*.spef \
	  MODEL_SDC=$(VIEWS_DIR)/model_func.sdc LIBERTY="$(call cell_libs,$*) $(MACRO_LIBS)" \
	  TIMING_MODEL=$@ THREADS=$(VIEW_THREADS) \
	  $(LAYPNR) -no_splash -exit scripts/write_timing_model.tcl > $(VIEWS_DIR)/timing_model_$*.log 2>&1 \
	  || (tail -20 $(VIEWS_DIR)/timing_model_$*.log; exit 1)
	grep 'worst' $(VIEWS_DIR)/timing_model_$*.log
	test -s $@
