# The bench list and pass rule come from the Verilator runs.
ifndef UNIT_BENCHES
include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../tests/unit/unit.mk)
endif

POPPY ?= poppy
POPPY_OWN_LINES := grep -v -E '^(poppy: |[^ ]+:[0-9]+: warning: |FATAL: |       Time: )'

POPPY_THREADS ?= 4
UNIT_4STATE_BUILD ?= $(UNIT_ROOT)/build/unit_4state
UNIT_4STATE_RUNS := $(addprefix unit-4state-run-,$(UNIT_BENCHES))

.PHONY: unit-4state $(UNIT_4STATE_RUNS)

unit-4state: $(UNIT_4STATE_RUNS)
	@passed=0; failed=0; \
	for name in $(UNIT_BENCHES); do \
	  if [ "$$(cat $(UNIT_4STATE_BUILD)/$$name/result 2>/dev/null)" = PASS ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# poppy compiles and runs in one call. Its warnings, its count of repeated
# warnings at the end and its report of $$fatal are not the bench's lines.
$(UNIT_4STATE_RUNS): unit-4state-run-%:
	@rm -f $(UNIT_4STATE_BUILD)/$*/result
	@mkdir -p $(UNIT_4STATE_BUILD)/$*
	@cd $(UNIT_ROOT) && \
	timeout $(UNIT_TIMEOUT) $(POPPY) sim --threads $(POPPY_THREADS) --build-threads $(POPPY_THREADS) \
	  --cache $(UNIT_4STATE_BUILD)/$*/cache -y rtl -y tests/models $(UNIT_SOURCES) tests/unit/$*_tb.sv \
	  --top $*_tb $(UNIT_PLUSARGS) > $(UNIT_4STATE_BUILD)/$*/run.log 2>&1; status=$$?; \
	last=$$($(POPPY_OWN_LINES) $(UNIT_4STATE_BUILD)/$*/run.log | grep -v '^$$'  | tail -n 1); \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(UNIT_4STATE_BUILD)/$*/run.log; then \
	  echo "PASS $* (four-state)"; echo PASS > $(UNIT_4STATE_BUILD)/$*/result; \
	else \
	  echo "FAIL $* (four-state): exit $$status, last line '$$last', see $(UNIT_4STATE_BUILD)/$*/run.log"; \
	  grep -m 5 -E "FAIL|MISMATCH|error" $(UNIT_4STATE_BUILD)/$*/run.log | sed 's/^/  /'; \
	  echo FAIL > $(UNIT_4STATE_BUILD)/$*/result; \
	fi

# NETLIST RUNS
# The layout's netlist runs from X in four states, with the cell models'
# timing off. netlist_simulate takes the cache folder, the sources, the top
# and the plusargs; a bench's own lines are those that netlist_own_lines keeps.
NETLIST_SIM_THREADS ?= 4
NETLIST_SIM_TIMEOUT ?= 600
netlist_simulate = timeout $(NETLIST_SIM_TIMEOUT) $(POPPY) sim --threads $(NETLIST_SIM_THREADS) \
  --build-threads $(NETLIST_SIM_THREADS) -nospecify --cache $(1) $(2) --top $(3) $(4)
netlist_own_lines = $(POPPY_OWN_LINES)
