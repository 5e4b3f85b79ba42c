UNIT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
UNIT_BUILD ?= $(UNIT_ROOT)/build/unit
UNIT_TIMEOUT ?= 120
UNIT_PLUSARGS ?=
VERILATOR ?= verilator

UNIT_BENCHES := $(sort $(patsubst $(UNIT_ROOT)/tests/unit/%_tb.sv,%,$(wildcard $(UNIT_ROOT)/tests/unit/*_tb.sv)))
UNIT_RUNS := $(addprefix unit-run-,$(UNIT_BENCHES))

# The package files come first, and the kit cells that the RTL places by name
# are all in one file. Every other module is found by its file name.
UNIT_SOURCES := rtl/madeleine_pkg.sv tests/models/sram_fault_pkg.sv tests/models/asap7_cells.sv
UNIT_FLAGS := --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -y rtl -y tests/models -Itests/unit

# A bench passes when it exits with 0, never prints BENCH FAIL, and its own
# last line is BENCH PASS. The simulator's closing lines come after that line
# and are skipped.
UNIT_OWN_LINES := grep -v -E '^(- |%|\[[0-9]+\] %|Aborting)'

.PHONY: unit $(UNIT_RUNS)

unit: $(UNIT_RUNS)
	@passed=0; failed=0; \
	for name in $(UNIT_BENCHES); do \
	  if [ "$$(cat $(UNIT_BUILD)/$$name/result 2>/dev/null)" = PASS ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

$(UNIT_RUNS): unit-run-%:
	@rm -f $(UNIT_BUILD)/$*/result
	@mkdir -p $(UNIT_BUILD)/$*
	@cd $(UNIT_ROOT) && \
	if ! $(VERILATOR) $(UNIT_FLAGS) --top-module $*_tb -Mdir $(UNIT_BUILD)/$* -o $*_tb \
	    $(UNIT_SOURCES) tests/unit/$*_tb.sv > $(UNIT_BUILD)/$*/build.log 2>&1; then \
	  echo "FAIL $*: build, see $(UNIT_BUILD)/$*/build.log"; echo FAIL > $(UNIT_BUILD)/$*/result; \
	else \
	  timeout $(UNIT_TIMEOUT) $(UNIT_BUILD)/$*/$*_tb $(UNIT_PLUSARGS) > $(UNIT_BUILD)/$*/run.log 2>&1; status=$$?; \
	  last=$$($(UNIT_OWN_LINES) $(UNIT_BUILD)/$*/run.log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(UNIT_BUILD)/$*/run.log; then \
	    echo "PASS $*"; echo PASS > $(UNIT_BUILD)/$*/result; \
	  else \
	    echo "FAIL $*: exit $$status, last line '$$last', see $(UNIT_BUILD)/$*/run.log"; \
	    grep -m 5 -E "FAIL|MISMATCH" $(UNIT_BUILD)/$*/run.log | sed 's/^/  /'; \
	    echo FAIL > $(UNIT_BUILD)/$*/result; \
	  fi; \
	fi
