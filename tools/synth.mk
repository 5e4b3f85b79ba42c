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

.PHONY: synth size sdc-check eqcheck eqcheck-placed early-synth

# SYNTHESIS
# The sources are copied first, so that the netlist and the reference for the equivalence check come from
# one version of the RTL even while it is being edited.
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(SYNTH_RTL) $(SYNTH_SDC_FILES) tools/synth.tcl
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
# real folder with its inputs one level below. The synthesized netlist is compared whole; the placed one
# that the flow writes, whose chains drive scan_out, is compared with scan_out taken off both sides and
# scan_en held at 0. test_mode is held at 0 too, because the layout moves registers between the group clock
# muxes, which differ only in test mode.
EQ_DIR ?= build/eqcheck/synth
EQ_WALL ?= 3600
EQ_NETLIST ?= $(SYNTH_NETLIST)
PLACED_NETLIST ?= $(PNR_DIR)/place.v
comma := ,
empty :=
EQ_LIBERTY := $(subst $(empty) $(empty),$(comma) ,$(foreach lib,$(STD_LIBERTY) $(MACRO_LIBERTY),'$(lib)'))

define eqcheck_run
	@sed -e "s|@LIBERTY@|$(EQ_LIBERTY)|" -e "s|@THREADS@|$(SYNTH_THREADS)|" -e "s|@WALL@|$(EQ_WALL)|" \
	  -e "$(1)" tools/eqcheck_job.yaml > $(EQ_DIR)/job.yaml
	@cd $$(realpath $(EQ_DIR)) && { eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  tail -5 run.log; echo "eqcheck exit $$status"; exit $$status; }
endef

eqcheck: $(SYNTH_NETLIST)
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	cp $(SYNTH_DIR)/$(SYNTH_TOP).ref.v $(SYNTH_DIR)/$(SYNTH_TOP).ref.v.boxes $(EQ_DIR)/in/
	cp $(EQ_NETLIST) $(EQ_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/hints $(EQ_DIR)/in/hints
	$(call eqcheck_run,/@CONSTANTS@/d)

eqcheck-placed: EQ_DIR = build/eqcheck/placed
eqcheck-placed: $(SYNTH_NETLIST) $(PLACED_NETLIST)
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	gatesyn ref --top $(SYNTH_TOP) $(addprefix --lib ,$(STD_LIBERTY) $(MACRO_LIBERTY)) -G QUEUE_DEPTH=$(QUEUE_DEPTH) \
	  --ignore-assertions --remove-port scan_out -o $(EQ_DIR)/in/$(SYNTH_TOP).ref.v $(SYNTH_COPY) > $(EQ_DIR)/ref.log 2>&1
	python3 tools/strip_outputs.py $(PLACED_NETLIST) $(EQ_DIR)/in/netlist.v --top $(SYNTH_TOP) --port scan_out \
	  --drop TAPCELL_ --drop FILLER --drop DECAP
	cp -r $(SYNTH_DIR)/hints $(EQ_DIR)/in/hints
	$(call eqcheck_run,s|@CONSTANTS@|constants: {scan_en: 0$(comma) test_mode: 0}|)

# EARLY SIGN-OFF
# Constraints held to the limits in every mode, on the synthesized netlist.
early-synth: $(SYNTH_NETLIST)
	signoff run signoff/madeleine_arb.toml --early $(SYNTH_NETLIST)
