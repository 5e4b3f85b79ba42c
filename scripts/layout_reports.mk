# LAYOUT REPORTS
# Figures of a layout that sign-off does not measure. Each report first runs
# on a copy of the layout with one fault put in, where it must fail, and then
# on the layout itself. The layout is read as it stands and never rebuilt.
LAYOUT_STAGE ?= final
LAYOUT_DEF ?= $(PNR_DIR)/$(LAYOUT_STAGE).def
LAYOUT_SPEF ?= $(PNR_DIR)/$(LAYOUT_STAGE).spef
LAYOUT_THREADS ?= 4
PYTHON ?= python3

LAYOUT_NAME = $(basename $(notdir $(LAYOUT_DEF)))
LAYOUT_REPORTS = $(PNR_DIR)/reports
LAYOUT_FAULTS = $(PNR_DIR)/faults
LAYOUT_OPENROAD = $(OPENROAD) -exit -no_init -threads $(LAYOUT_THREADS)
LIMITS_FILE = signoff/madeleine_arb.limits.toml

.PHONY: layout-reports cell-count utilization slvt-share chain-check clock-report shift-ir layout-present

layout-reports: cell-count utilization slvt-share chain-check clock-report shift-ir

layout-present:
	@test -f $(LAYOUT_DEF) || { echo "layout reports: no layout $(LAYOUT_DEF)"; exit 1; }
	@mkdir -p $(LAYOUT_REPORTS) $(LAYOUT_FAULTS)

# $(call faulty_copy,FAULT): the copy of the layout with FAULT in it.
faulty_copy = $(LAYOUT_FAULTS)/$(LAYOUT_NAME).$(1).def

# $(call must_fail,REPORT,FAULT,COMMAND): writes the faulty copy and runs
# COMMAND on it, which must fail with a FAIL verdict; a crash is no proof.
# The copy is deleted once it has failed.
define must_fail
	@$(PYTHON) scripts/layout_faults.py $(2) $(LAYOUT_DEF) $(call faulty_copy,$(2))
	@start=$$(date +%s); \
	if $(3) > $(LAYOUT_REPORTS)/$(LAYOUT_NAME).$(2).log 2>&1; then \
	  tail -5 $(LAYOUT_REPORTS)/$(LAYOUT_NAME).$(2).log; echo "$(1): the layout with $(2) passed"; exit 1; \
	fi; \
	grep -q "^FAIL" $(LAYOUT_REPORTS)/$(LAYOUT_NAME).$(2).log || { \
	  tail -5 $(LAYOUT_REPORTS)/$(LAYOUT_NAME).$(2).log; echo "$(1): the layout with $(2) stopped without a verdict"; exit 1; }; \
	grep -E "^(FAIL|fault)" $(LAYOUT_REPORTS)/$(LAYOUT_NAME).$(2).log | head -3; \
	echo "$(1): the layout with $(2) fails, as it must ($$(( $$(date +%s) - start )) s)"; \
	rm -f $(call faulty_copy,$(2))
endef

cell-count: layout-present
	$(call must_fail,cell-count,extra-cells,$(PYTHON) scripts/cell_count.py --def $(call faulty_copy,extra-cells) \
	  --limits $(LIMITS_FILE) --report $(LAYOUT_REPORTS)/$(LAYOUT_NAME).extra-cells.cell_count.txt)
	$(PYTHON) scripts/cell_count.py --def $(LAYOUT_DEF) --limits $(LIMITS_FILE) \
	  --report $(LAYOUT_REPORTS)/$(LAYOUT_NAME).cell_count.txt

utilization: layout-present
	$(call must_fail,utilization,narrow-core,LAYOUT_DEF=$(call faulty_copy,narrow-core) \
	  LAYOUT_REPORT=$(LAYOUT_REPORTS)/$(LAYOUT_NAME).narrow-core.utilization.txt $(LAYOUT_OPENROAD) scripts/utilization.tcl)
	@LAYOUT_DEF=$(LAYOUT_DEF) LAYOUT_REPORT=$(LAYOUT_REPORTS)/$(LAYOUT_NAME).utilization.txt \
	  $(LAYOUT_OPENROAD) scripts/utilization.tcl > $(LAYOUT_REPORTS)/$(LAYOUT_NAME).utilization.log 2>&1; status=$$?; \
	sed -n '/^layout /,$$p' $(LAYOUT_REPORTS)/$(LAYOUT_NAME).utilization.log; exit $$status

slvt-share: layout-present
	$(call must_fail,slvt-share,slvt-cells,$(PYTHON) scripts/slvt_share.py --def $(call faulty_copy,slvt-cells) \
	  --report $(LAYOUT_REPORTS)/$(LAYOUT_NAME).slvt-cells.slvt.txt)
	$(PYTHON) scripts/slvt_share.py --def $(LAYOUT_DEF) --report $(LAYOUT_REPORTS)/$(LAYOUT_NAME).slvt.txt

chain-check: layout-present
	$(call must_fail,chain-check,cut-chain,$(PYTHON) scripts/chain_check.py --def $(call faulty_copy,cut-chain) \
	  --report $(LAYOUT_REPORTS)/$(LAYOUT_NAME).cut-chain.chains.txt)
	$(PYTHON) scripts/chain_check.py --def $(LAYOUT_DEF) --report $(LAYOUT_REPORTS)/$(LAYOUT_NAME).chains.txt \
	  --stitch-report $(LAYOUT_REPORTS)/scan_chains.tsv

# The faulty copy is timed without the layout's SPEF, which would keep the
# moved buffer's old wires.
clock-report: layout-present
	$(call must_fail,clock-report,clock-faults,CLOCK_MODE=func LAYOUT_DEF=$(call faulty_copy,clock-faults) \
	  LAYOUT_SPEF= LAYOUT_REPORT=$(LAYOUT_REPORTS)/$(LAYOUT_NAME).clock-faults.clocks.txt \
	  $(LAYOUT_OPENROAD) scripts/clock_report.tcl)
	@for kind in "skew" "port registers over" "clock pins over"; do \
	  grep -q "^fault: .*$$kind" $(LAYOUT_REPORTS)/$(LAYOUT_NAME).clock-faults.log \
	    || { echo "clock-report: the layout with clock-faults did not fail on $$kind"; exit 1; }; \
	done
	@start=$$(date +%s); \
	for mode in func shift capture; do \
	  CLOCK_MODE=$$mode LAYOUT_DEF=$(LAYOUT_DEF) LAYOUT_SPEF=$(LAYOUT_SPEF) \
	    LAYOUT_REPORT=$(LAYOUT_REPORTS)/$(LAYOUT_NAME).clocks_$$mode.txt \
	    $(LAYOUT_OPENROAD) scripts/clock_report.tcl > $(LAYOUT_REPORTS)/$(LAYOUT_NAME).clocks_$$mode.log 2>&1 & \
	done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	for mode in func shift capture; do sed -n '/^layout /,$$p' $(LAYOUT_REPORTS)/$(LAYOUT_NAME).clocks_$$mode.log; done; \
	echo "clock-report: $$(( $$(date +%s) - start )) s"; exit $$status

shift-ir: layout-present
	$(call must_fail,shift-ir,cut-rails,LAYOUT_DEF=$(call faulty_copy,cut-rails) LAYOUT_SPEF= \
	  LAYOUT_REPORT=$(LAYOUT_REPORTS)/$(LAYOUT_NAME).cut-rails.shift_ir.txt $(LAYOUT_OPENROAD) scripts/shift_ir.tcl)
	@start=$$(date +%s); \
	LAYOUT_DEF=$(LAYOUT_DEF) LAYOUT_SPEF=$(LAYOUT_SPEF) LAYOUT_REPORT=$(LAYOUT_REPORTS)/$(LAYOUT_NAME).shift_ir.txt \
	  $(LAYOUT_OPENROAD) scripts/shift_ir.tcl > $(LAYOUT_REPORTS)/$(LAYOUT_NAME).shift_ir.log 2>&1; status=$$?; \
	sed -n '/^layout /,$$p' $(LAYOUT_REPORTS)/$(LAYOUT_NAME).shift_ir.log; \
	echo "shift-ir: $$(( $$(date +%s) - start )) s"; exit $$status
