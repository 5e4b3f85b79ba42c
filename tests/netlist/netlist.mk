NETLIST_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

ifndef netlist_simulate
include $(NETLIST_ROOT)/tools/sim.mk
endif

PNR_DIR ?= build/pnr
SIM_NETLIST ?= $(PNR_DIR)/final.v
SIM_CHAIN_LIST ?= $(dir $(SIM_NETLIST))reports/scan_chains.tsv
NETLIST_SIM_DIR ?= build/netlist_sim
FLOW_HOME ?= /opt/orfs/flow
SIM_CELL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
PYTHON ?= python3

# The bad inputs: a swap of two SI pins, a fault in one macro model and an
# open input on the reset path of bist_done.
SCAN_FAULT_GROUP ?= 0
BIST_FAULT ?= +fault=stuck_at_1 '+fault_instance=u_write_buffer_1.gen_ram[0]' +fault_row=5 +fault_bit=17
RESET_FAULT_PORT ?= bist_done

NETLIST_MODELS := tests/models/sram_fault_pkg.sv tests/models/asap7_cells.sv tests/models/fakeram7_64x256.sv \
	tests/models/fakeregfile_128x64.sv

.PHONY: netlist-sims scan-sim bist-sim reset-x

# $(call netlist_cells,FOLDER,NETLIST) writes the cell models that a netlist needs.
netlist_cells = $(PYTHON) scripts/netlist_cells.py --kit $(SIM_CELL_DIR) --own tests/models/asap7_cells.sv \
	--own tests/models/fakeram7_64x256.sv --own tests/models/fakeregfile_128x64.sv --netlist $(2) \
	--output $(1)/cells.v

# $(call netlist_run,FOLDER,SOURCES,TOP,PLUSARGS) runs one bench and leaves PASS or FAIL in FOLDER/result.
# A run passes when it exits with 0, prints no BENCH FAIL, and its own last line is BENCH PASS.
define netlist_run
run_start=$$(date +%s); \
$(call netlist_simulate,$(1)/cache,$(2),$(3),$(4)) > $(1)/run.log 2>&1; status=$$?; \
last=$$($(netlist_own_lines) $(1)/run.log | grep -v '^$$' | tail -n 1); \
if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(1)/run.log; then \
  echo PASS > $(1)/result; else echo FAIL > $(1)/result; fi; \
echo "  $$(cat $(1)/result) $(3) in $(1): exit $$status, $$(( $$(date +%s) - run_start )) s, last line '$$last'"
endef

# $(call netlist_present,FILE) stops a check whose input is missing, because a check that can't run fails.
netlist_present = [ -s $(1) ] || { echo "$@: no $(1)"; exit 1; }

netlist-sims:
	@failed=0; \
	for check in scan-sim bist-sim reset-x; do \
	  $(MAKE) --no-print-directory $$check || failed=$$((failed + 1)); \
	done; \
	echo "netlist-sims: $$failed of 3 checks failed on $(SIM_NETLIST)"; \
	[ $$failed -eq 0 ]

# SCAN SHIFT
# The chains are traced in the netlist and held to the layout's list first;
# that result is reported but does not stop the runs.
scan-sim:
	@$(call netlist_present,$(SIM_NETLIST)); $(call netlist_present,$(SIM_CHAIN_LIST))
	@rm -rf $(NETLIST_SIM_DIR)/scan_bad/result $(NETLIST_SIM_DIR)/scan_bad/netlist.v* $(NETLIST_SIM_DIR)/scan/result \
	  $(NETLIST_SIM_DIR)/scan/scan_chain_pkg.sv
	@mkdir -p $(NETLIST_SIM_DIR)/scan $(NETLIST_SIM_DIR)/scan_bad
	@echo "scan-sim: $(SIM_NETLIST)"
	@start=$$(date +%s); \
	$(call netlist_cells,$(NETLIST_SIM_DIR)/scan,$(SIM_NETLIST)) > $(NETLIST_SIM_DIR)/scan/cells.log || exit 1; \
	$(PYTHON) scripts/scan_chains.py --netlist $(SIM_NETLIST) --chains $(SIM_CHAIN_LIST) \
	  --package $(NETLIST_SIM_DIR)/scan/scan_chain_pkg.sv > $(NETLIST_SIM_DIR)/scan/chains.log 2>&1; \
	traced=$$?; sed 's/^/  /' $(NETLIST_SIM_DIR)/scan/chains.log; \
	[ -s $(NETLIST_SIM_DIR)/scan/scan_chain_pkg.sv ] || exit 1; \
	$(PYTHON) scripts/netlist_faults.py scan-swap --group $(SCAN_FAULT_GROUP) --netlist $(SIM_NETLIST) \
	  --output $(NETLIST_SIM_DIR)/scan_bad/netlist.v | sed 's/^/  /'; \
	[ -s $(NETLIST_SIM_DIR)/scan_bad/netlist.v.names ] || exit 1; \
	$(call netlist_run,$(NETLIST_SIM_DIR)/scan_bad,$(NETLIST_SIM_DIR)/scan/cells.v $(NETLIST_MODELS) \
	  $(NETLIST_SIM_DIR)/scan_bad/netlist.v tests/netlist/netlist_harness.sv $(NETLIST_SIM_DIR)/scan/scan_chain_pkg.sv \
	  tests/netlist/scan_shift_tb.sv,scan_shift_tb,); \
	bad=ok; \
	if [ "$$(cat $(NETLIST_SIM_DIR)/scan_bad/result)" = PASS ]; then bad="the netlist with swapped SI pins passed"; fi; \
	for chain in $$(cat $(NETLIST_SIM_DIR)/scan_bad/netlist.v.names); do \
	  grep -q "^FAIL chain $$chain " $(NETLIST_SIM_DIR)/scan_bad/run.log || bad="no failure of chain $$chain with swapped SI pins"; \
	done; \
	$(call netlist_run,$(NETLIST_SIM_DIR)/scan,$(NETLIST_SIM_DIR)/scan/cells.v $(NETLIST_MODELS) $(SIM_NETLIST) \
	  tests/netlist/netlist_harness.sv $(NETLIST_SIM_DIR)/scan/scan_chain_pkg.sv tests/netlist/scan_shift_tb.sv,scan_shift_tb,); \
	grep -E "^FAIL" $(NETLIST_SIM_DIR)/scan/run.log | head -8 | sed 's/^/  /'; \
	grep -E "^scan shift" $(NETLIST_SIM_DIR)/scan/run.log | sed 's/^/  /'; \
	echo "scan-sim: $$(( $$(date +%s) - start )) s"; \
	[ "$$bad" = ok ] || { echo "scan-sim: $$bad"; exit 1; }; \
	[ $$traced -eq 0 ] || { echo "scan-sim: the scan structure of the netlist has faults"; exit 1; }; \
	[ "$$(cat $(NETLIST_SIM_DIR)/scan/result)" = PASS ]

# MEMORY BIST
# The fault comes in by plusargs, into the macro model that it names.
bist-sim:
	@$(call netlist_present,$(SIM_NETLIST))
	@rm -rf $(NETLIST_SIM_DIR)/bist_fault/result $(NETLIST_SIM_DIR)/bist/result
	@mkdir -p $(NETLIST_SIM_DIR)/bist $(NETLIST_SIM_DIR)/bist_fault
	@echo "bist-sim: $(SIM_NETLIST)"
	@start=$$(date +%s); \
	$(call netlist_cells,$(NETLIST_SIM_DIR)/bist,$(SIM_NETLIST)) > $(NETLIST_SIM_DIR)/bist/cells.log || exit 1; \
	$(call netlist_run,$(NETLIST_SIM_DIR)/bist_fault,$(NETLIST_SIM_DIR)/bist/cells.v $(NETLIST_MODELS) $(SIM_NETLIST) \
	  tests/netlist/netlist_harness.sv tests/netlist/bist_tb.sv,bist_tb,$(BIST_FAULT)); \
	grep -E "^bist run" $(NETLIST_SIM_DIR)/bist_fault/run.log | sed 's/^/  /'; \
	bad=ok; \
	if [ "$$(cat $(NETLIST_SIM_DIR)/bist_fault/result)" = PASS ]; then bad="the run with a macro fault passed"; fi; \
	grep -q "^FAIL bist_fail 1" $(NETLIST_SIM_DIR)/bist_fault/run.log || bad="bist_fail did not rise on the macro fault"; \
	$(call netlist_run,$(NETLIST_SIM_DIR)/bist,$(NETLIST_SIM_DIR)/bist/cells.v $(NETLIST_MODELS) $(SIM_NETLIST) \
	  tests/netlist/netlist_harness.sv tests/netlist/bist_tb.sv,bist_tb,); \
	grep -E "^(FAIL|bist run)" $(NETLIST_SIM_DIR)/bist/run.log | sed 's/^/  /'; \
	echo "bist-sim: $$(( $$(date +%s) - start )) s"; \
	[ "$$bad" = ok ] || { echo "bist-sim: $$bad"; exit 1; }; \
	[ "$$(cat $(NETLIST_SIM_DIR)/bist/result)" = PASS ]

# CONTROL OUTPUTS AFTER RESET
reset-x:
	@$(call netlist_present,$(SIM_NETLIST))
	@rm -rf $(NETLIST_SIM_DIR)/reset_bad/result $(NETLIST_SIM_DIR)/reset_bad/netlist.v* $(NETLIST_SIM_DIR)/reset/result
	@mkdir -p $(NETLIST_SIM_DIR)/reset $(NETLIST_SIM_DIR)/reset_bad
	@echo "reset-x: $(SIM_NETLIST)"
	@start=$$(date +%s); \
	$(call netlist_cells,$(NETLIST_SIM_DIR)/reset,$(SIM_NETLIST)) > $(NETLIST_SIM_DIR)/reset/cells.log || exit 1; \
	$(PYTHON) scripts/netlist_faults.py reset-open --port $(RESET_FAULT_PORT) --netlist $(SIM_NETLIST) \
	  --output $(NETLIST_SIM_DIR)/reset_bad/netlist.v | sed 's/^/  /'; \
	[ -s $(NETLIST_SIM_DIR)/reset_bad/netlist.v.names ] || exit 1; \
	$(call netlist_run,$(NETLIST_SIM_DIR)/reset_bad,$(NETLIST_SIM_DIR)/reset/cells.v $(NETLIST_MODELS) \
	  $(NETLIST_SIM_DIR)/reset_bad/netlist.v tests/netlist/netlist_harness.sv tests/netlist/reset_x_tb.sv,reset_x_tb,); \
	bad=ok; \
	if [ "$$(cat $(NETLIST_SIM_DIR)/reset_bad/result)" = PASS ]; then bad="the netlist with an open reset input passed"; fi; \
	grep -q "^FAIL $(RESET_FAULT_PORT) unknown" $(NETLIST_SIM_DIR)/reset_bad/run.log || bad="$(RESET_FAULT_PORT) not reported unknown"; \
	$(call netlist_run,$(NETLIST_SIM_DIR)/reset,$(NETLIST_SIM_DIR)/reset/cells.v $(NETLIST_MODELS) $(SIM_NETLIST) \
	  tests/netlist/netlist_harness.sv tests/netlist/reset_x_tb.sv,reset_x_tb,); \
	grep -E "^(FAIL|reset:)" $(NETLIST_SIM_DIR)/reset/run.log | sed 's/^/  /'; \
	echo "reset-x: $$(( $$(date +%s) - start )) s"; \
	[ "$$bad" = ok ] || { echo "reset-x: $$bad"; exit 1; }; \
	[ "$$(cat $(NETLIST_SIM_DIR)/reset/result)" = PASS ]
