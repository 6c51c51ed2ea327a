# Murphi models of cell ownership and of the packer and unpacker pipelines

MODELS := cell_ownership pipelines
LOGS := ../build/model
THREADS ?= 4

.PHONY: model rumur clean
.SECONDARY:

model: rumur $(MODELS:%=$(LOGS)/%.log)

rumur:
	@command -v rumur >/dev/null || { echo "rumur is not installed (Debian package rumur)"; exit 1; }

# The pipeline model is explored to 24 cycles after reset to stay within five minutes
RUMUR_FLAGS_pipelines := --bound 24 --pack-state off

%.c: %.m
	rumur --threads $(THREADS) $(RUMUR_FLAGS_$*) --output $@ $<

%.bin: %.c
	$(CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# The verifier exits non-zero on a counterexample, whose trace is kept in the log
$(LOGS)/%.log: %.bin
	@mkdir -p $(LOGS)
	@echo "checking $*"
	@./$< > $@ 2>&1 || { grep -A3 'error trace for' $@ | head -4; echo "$* failed, trace in $@"; exit 1; }
	@grep -E 'No error found|error\(s\) found' $@
	@grep 'states, .* rules fired' $@

clean:
	rm -f $(MODELS:%=%.c) $(MODELS:%=%.bin) $(MODELS:%=$(LOGS)/%.log)
