BUILD := ../build/model
THREADS := 4
TIME_LIMIT := 300
RUMUR := rumur --threads $(THREADS) --pack-state off --deadlock-detection off
CC := cc
CFLAGS := -O2 -mcx16
RUNS := messages pipeline pipeline_one_lane

.PHONY: model clean
.SECONDARY:

# A run passes only when the verifier ends by itself and finds no error.
model: $(RUNS:%=$(BUILD)/%)
	@for run in $(RUNS); do \
	  echo "model $$run"; \
	  timeout $(TIME_LIMIT) /usr/bin/time -f "run time %e s" $(BUILD)/$$run > $(BUILD)/$$run.log 2>&1; \
	  status=$$?; \
	  grep -E "states, [0-9]+ rules fired|^run time" $(BUILD)/$$run.log; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$$run.log; then \
	    echo "model $$run FAILED (exit $$status), see $(BUILD)/$$run.log"; \
	    exit 1; \
	  fi; \
	done

$(BUILD):
	mkdir -p $@

# The pipeline with one response lane, where preemption is reachable
$(BUILD)/pipeline_one_lane.m: pipeline.m | $(BUILD)
	sed 's/^  LANES: 2;/  LANES: 1;/' $< > $@
	grep -q '^  LANES: 1;' $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

clean:
	rm -rf $(BUILD)
