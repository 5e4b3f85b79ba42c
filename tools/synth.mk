FLOW_HOME ?= /opt/orfs/flow
ASAP7_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_TOP := madeleine_arb
QUEUE_DEPTH ?= 2
SYNTH_THREADS ?= 8
SYNTH_DIR ?= build/synth
SYNTH_SDC ?= constraints/func.sdc
SYNTH_BLACKBOX ?=
SYNTH_NETLIST := $(SYNTH_DIR)/$(SYNTH_TOP).synth.v
SYNTH_COPY = $(addprefix $(SYNTH_DIR)/rtl/,$(notdir $(SYNTH_RTL)))
SYNTH_RTL := rtl/madeleine_pkg.sv $(filter-out rtl/madeleine_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_SDC_FILES := $(SYNTH_SDC) $(addprefix constraints/,clocks_core.sdc clocks_test.sdc clock_margins.sdc) \
	$(wildcard constraints/ports_*.sdc)
SDC_MODES := func bist shift capture

STD_LIBERTY := $(foreach vt,R L,$(addprefix $(ASAP7_LIB_DIR)/asap7sc7p5t_,SEQ_$(vt)VT_SS_nldm_220123.lib \
	INVBUF_$(vt)VT_SS_nldm_220122.lib.gz SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
	AO_$(vt)VT_SS_nldm_211120.lib.gz OA_$(vt)VT_SS_nldm_211120.lib.gz))
MACRO_LIBERTY := $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib $(ASAP7_LIB_DIR)/fakeram7_64x256.lib

.PHONY: synth size sdc-check eqcheck eqcheck-placed eqcheck-placed-fault early-synth

# SYNTHESIS
# The sources are copied first, so that the netlist and the reference for the equivalence check come from
# one version of the RTL even while it is being edited.
synth: $(SYNTH_NETLIST)

# Synthesis reruns when the content of its inputs changes, not their dates:
# the hash file is rewritten only when it differs.
SYNTH_INPUTS := $(SYNTH_RTL) $(SYNTH_SDC_FILES) tools/synth.tcl

$(SYNTH_DIR)/synth.hash: $(SYNTH_INPUTS) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(SYNTH_INPUTS); echo "$(SYNTH_THREADS) $(SYNTH_SDC) $(SYNTH_BLACKBOX)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.hash
	@mkdir -p $(SYNTH_DIR)
	@rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints $(SYNTH_DIR)/reports $(SYNTH_DIR)/rtl
	@mkdir -p $(SYNTH_DIR)/rtl && cp $(SYNTH_RTL) $(SYNTH_DIR)/rtl/
	@echo "synthesis: $(SYNTH_DIR)/synth.log"
	@SYNTH_DIR=$(SYNTH_DIR) LIB_DIR=$(ASAP7_LIB_DIR) SYNTH_THREADS=$(SYNTH_THREADS) QUEUE_DEPTH=$(QUEUE_DEPTH) \
	  SYNTH_SDC=$(SYNTH_SDC) SYNTH_BLACKBOX="$(SYNTH_BLACKBOX)" RTL_FILES="$(SYNTH_COPY)" \
	  gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-04[06]" $(SYNTH_DIR)/synth.log || true

# SIZE
size: $(SYNTH_NETLIST)
	python3 scripts/size_report.py --netlist $< --limits signoff/madeleine_arb.limits.toml

# CONSTRAINTS
# Each mode is read on the synthesized netlist; the layout's own file is held to unmatched names and endpoints.
sdc-check: $(SYNTH_NETLIST)
	@mkdir -p $(SYNTH_DIR)/sdc
	@status=0; for mode in $(SDC_MODES) flow; do \
	  NETLIST=$< SDC=constraints/$$mode.sdc LIB_DIR=$(ASAP7_LIB_DIR) REPORT=$(SYNTH_DIR)/sdc/$$mode.txt \
	  SETUP_CHECKS=$$( [ $$mode = flow ] && echo layout || echo all ) \
	  sta -no_init -no_splash -exit scripts/check_sdc.tcl > $(SYNTH_DIR)/sdc/$$mode.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL)" $(SYNTH_DIR)/sdc/$$mode.log || { echo "FAIL $$mode: no verdict"; status=1; }; \
	done; exit $$status

# EQUIVALENCE
# The checker refuses inputs reached through a link or lying in its working folder, so it runs in the
# real folder with its inputs one level below.
# eqcheck: the synthesized netlist against the RTL. A pass leaves the netlist's hash in EQ_PROVED.
# eqcheck-placed: the placed netlist against the netlist that the layout read (PLACED_SOURCE), gate level
# on both sides, registers paired one to one by instance name. It runs only on a source that eqcheck has
# proved (it runs eqcheck first when the hash is missing), so the two passes chain RTL, synthesis and
# placement. scan_en and test_mode are held at 0 and scan_out is taken off both netlists.
EQ_DIR ?= build/eqcheck/synth
EQ_WALL ?= 3600
EQ_PLACED_WALL ?= 600
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_PROVED = $(SYNTH_DIR)/eqcheck.proved
PLACED_NETLIST ?= $(PNR_DIR)/place.v
PLACED_SOURCE ?= $(if $(NETLIST),$(NETLIST),$(SYNTH_NETLIST))
PLACED_HASH = $(dir $(PLACED_NETLIST))floorplan.hash
EQ_FAULT_INSTANCE ?=
comma := ,
empty :=
EQ_LIBERTY := $(subst $(empty) $(empty),$(comma) ,$(foreach lib,$(STD_LIBERTY) $(MACRO_LIBERTY),'$(lib)'))

# $(1): job template, $(2): wall budget, $(3): extra sed command, $(4): what to do with the exit status
# (by default, pass it on).
define eqcheck_run
	@sed -e "s|@LIBERTY@|$(EQ_LIBERTY)|" -e "s|@THREADS@|$(SYNTH_THREADS)|" -e "s|@WALL@|$(2)|" \
	  -e "$(3)" $(1) > $(EQ_DIR)/job.yaml
	@cd $$(realpath $(EQ_DIR)) && { start=$$(date +%s); eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -v "search is at work" run.log | tail -4; \
	  echo "eqcheck exit $$status after $$(( $$(date +%s) - start )) s"; $(if $(4),$(4),exit $$status); }
endef

# The placed netlist and its source, without scan_out and without the physical-only cells.
define eqcheck_placed_inputs
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	@if [ -f $(PLACED_HASH) ] && ! grep -q "^$$(sha256sum < $(PLACED_SOURCE) | cut -d' ' -f1) " $(PLACED_HASH); then \
	  echo "FAIL: $(PLACED_NETLIST) was not made from $(PLACED_SOURCE) (see $(PLACED_HASH))"; exit 1; fi
	@grep -qx "$$(sha256sum < $(PLACED_SOURCE) | cut -d' ' -f1)" $(EQ_PROVED) 2>/dev/null || \
	  $(MAKE) --no-print-directory eqcheck EQ_NETLIST=$(PLACED_SOURCE)
	python3 tools/strip_outputs.py $(PLACED_SOURCE) $(EQ_DIR)/in/golden.v --top $(SYNTH_TOP) --port scan_out
	python3 tools/strip_outputs.py $(PLACED_NETLIST) $(EQ_DIR)/in/netlist.v --top $(SYNTH_TOP) --port scan_out \
	  --drop TAPCELL_ --drop FILLER --drop DECAP
endef

eqcheck: $(SYNTH_NETLIST)
	rm -f $(EQ_PROVED)
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	cp $(SYNTH_DIR)/$(SYNTH_TOP).ref.v $(SYNTH_DIR)/$(SYNTH_TOP).ref.v.boxes $(EQ_DIR)/in/
	cp $(EQ_NETLIST) $(EQ_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/hints $(EQ_DIR)/in/hints
	$(call eqcheck_run,tools/eqcheck_job.yaml,$(EQ_WALL),)
	@sha256sum < $(EQ_NETLIST) | cut -d' ' -f1 > $(EQ_PROVED)

eqcheck-placed: EQ_DIR = build/eqcheck/placed
eqcheck-placed: $(PLACED_SOURCE) $(PLACED_NETLIST)
	$(eqcheck_placed_inputs)
	$(call eqcheck_run,tools/eqcheck_placed_job.yaml,$(EQ_PLACED_WALL),)

# The same proof on a copy of the placed netlist with one gate turned into its dual: it passes only
# when the checker finds the difference (exit 1).
eqcheck-placed-fault: EQ_DIR = build/eqcheck/placed_fault
eqcheck-placed-fault: $(PLACED_SOURCE) $(PLACED_NETLIST)
	$(eqcheck_placed_inputs)
	python3 tools/flip_gate.py $(EQ_DIR)/in/netlist.v $(EQ_DIR)/in/netlist.v $(if $(EQ_FAULT_INSTANCE),--instance $(EQ_FAULT_INSTANCE))
	$(call eqcheck_run,tools/eqcheck_placed_job.yaml,$(EQ_PLACED_WALL),,$(EQ_EXPECT_DIFFERENCE))

EQ_EXPECT_DIFFERENCE = if [ $$status -eq 1 ]; then echo "PASS: the changed gate was found"; \
	  else echo "FAIL: exit $$status on a netlist with a changed gate"; exit 1; fi

# EARLY SIGN-OFF
# Constraints held to the limits in every mode, on the synthesized netlist.
early-synth: $(SYNTH_NETLIST)
	signoff run signoff/madeleine_arb.toml --early $(SYNTH_NETLIST)

# Tool-neutral names for the top-level Makefile and CI.
.PHONY: equiv equiv-placed
equiv: eqcheck
equiv-placed: eqcheck-placed
