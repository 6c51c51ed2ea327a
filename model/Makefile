# Murphi models of cell ownership and of the packer and unpacker pipelines

BUILD := ../build/model
THREADS ?= 4
RUMUR = rumur --threads $(THREADS)

.PHONY: model broken commit-margin rumur clean
.SECONDARY:

model: rumur $(BUILD)/cell_ownership.log $(BUILD)/pipelines.log $(BUILD)/pipelines-traffic.log

rumur:
	@command -v rumur >/dev/null || { apt-get update && DEBIAN_FRONTEND=noninteractive apt-get install -y rumur; }
	@command -v rumur >/dev/null || { echo "rumur is not installed (Debian package rumur)"; exit 1; }

# The pipeline model runs twice within five minutes: alone to 28 cycles after
# reset, and with other queues' traffic on one data macro to 18 cycles
FLAGS_pipelines := --bound 28 --pack-state off
FLAGS_pipelines-traffic := --bound 18 --pack-state off
EDIT_pipelines := -e ''
EDIT_pipelines-traffic := -e 's/^  OTHER_TRAFFIC: 1;/  OTHER_TRAFFIC: 4;/'

$(BUILD)/cell_ownership.m: cell_ownership.m
	@mkdir -p $(BUILD)
	cp $< $@

$(BUILD)/pipelines.m $(BUILD)/pipelines-traffic.m: $(BUILD)/%.m: pipelines.m
	@mkdir -p $(BUILD)
	sed $(EDIT_$*) $< > $@
	grep -q '^  OTHER_TRAFFIC: ' $@

$(BUILD)/%.c: $(BUILD)/%.m | rumur
	$(RUMUR) $(FLAGS_$*) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) -std=c11 -O3 -mcx16 -o $@ $< -lpthread

# The verifier exits non-zero on a counterexample, whose trace is kept in the log
$(BUILD)/%.log: $(BUILD)/%.bin
	@echo "checking $*"
	@/usr/bin/time -f '%e s' -o $(BUILD)/$*.time $< > $@ 2>&1 || { grep -A3 'error trace for' $@ | head -4; grep 'not hit' $@; echo "$* failed, trace in $@"; exit 1; }
	@grep -E 'No error found|error\(s\) found' $@
	@grep 'states, .* rules fired' $@
	@echo "$$(cat $(BUILD)/$*.time) wall"

# Broken rules. Each edit of the pipeline model must end in its error within
# the run named, or the check fails.
BROKEN := due-late due-younger write-stall read-room report-early record-kept \
  tail-last context-kept report-depth

due-late.edit := s/^  BROKEN: 0;/  BROKEN: 1;/
due-late.run := pipelines-traffic
due-late.error := deferred data write missed its deadline
due-younger.edit := s/^  BROKEN: 0;/  BROKEN: 2;/
due-younger.run := pipelines-traffic
due-younger.error := deferred data write missed its deadline
write-stall.edit := s/^  BROKEN: 0;/  BROKEN: 3;/
write-stall.run := pipelines-traffic
write-stall.error := deferred data write overwritten
read-room.edit := s/^  BROKEN: 0;/  BROKEN: 4;/
read-room.run := pipelines-traffic
read-room.error := deferred data write overwritten
report-early.edit := s/^  REPORT_PUSH: 4;/  REPORT_PUSH: 3;/
report-early.run := pipelines
report-early.error := dequeue request for a queue without a committed packet
record-kept.edit := s/^  BROKEN: 0;/  BROKEN: 6;/
record-kept.run := pipelines
record-kept.error := close record names a stale next cell
tail-last.edit := s/^  BROKEN: 0;/  BROKEN: 7;/
tail-last.run := pipelines
tail-last.error := departures differ from the packet count
context-kept.edit := s/^  BROKEN: 0;/  BROKEN: 8;/
context-kept.run := pipelines
context-kept.error := read of undefined value
report-depth.edit := s/^  BROKEN: 0;/  BROKEN: 9;/
report-depth.run := pipelines
report-depth.error := report FIFO overflow

broken: rumur $(BROKEN:%=$(BUILD)/broken/%.log)

$(BUILD)/broken/%.log: pipelines.m | rumur
	@mkdir -p $(BUILD)/broken
	sed -e '$($*.edit)' $< > $(BUILD)/broken/$*.edited
	! cmp -s $< $(BUILD)/broken/$*.edited
	sed $(EDIT_$($*.run)) $(BUILD)/broken/$*.edited > $(BUILD)/broken/$*.m
	$(RUMUR) $(FLAGS_$($*.run)) --output $(BUILD)/broken/$*.c $(BUILD)/broken/$*.m
	$(CC) -std=c11 -O3 -mcx16 -o $(BUILD)/broken/$*.bin $(BUILD)/broken/$*.c -lpthread
	! $(BUILD)/broken/$*.bin > $@.run 2>&1
	grep -A2 'error trace for' $@.run | grep -q '$($*.error)'
	@echo "$*: $($*.error) after $$(grep -c '^Rule "cycle' $@.run) cycles, $$(grep 'states, .* rules fired' $@.run | grep -o '[0-9]* states')"
	@mv $@.run $@

# The commit two cycles after stage 3 and the report one cycle after it, to
# show the margin of the five-cycle commit. It must find no error.
commit-margin: rumur
	@mkdir -p $(BUILD)/margin
	sed -e 's/^  REPORT_PUSH: 4;/  REPORT_PUSH: 1;/' -e 's/^  COMMIT_DELAY: 5;/  COMMIT_DELAY: 2;/' \
	  pipelines.m > $(BUILD)/margin/pipelines.m
	$(RUMUR) $(FLAGS_pipelines) --output $(BUILD)/margin/pipelines.c $(BUILD)/margin/pipelines.m
	$(CC) -std=c11 -O3 -mcx16 -o $(BUILD)/margin/pipelines.bin $(BUILD)/margin/pipelines.c -lpthread
	$(BUILD)/margin/pipelines.bin > $(BUILD)/margin/pipelines.log 2>&1
	grep 'states, .* rules fired' $(BUILD)/margin/pipelines.log

clean:
	rm -rf $(BUILD)
