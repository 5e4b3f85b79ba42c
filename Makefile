SHELL := /bin/bash
.DELETE_ON_ERROR:

-include tools/synth.mk
include tools/pnr.mk

NETLIST ?= build/synth/madeleine_arb.synth.v
SDC ?= constraints/flow.sdc
PNR_DIR ?= build/pnr
OPENROAD ?= openroad

FLOW_COMMON := flow/settings.tcl flow/setup.tcl tools/pnr.mk
FLOORPLAN_INPUTS := $(NETLIST) $(SDC) $(FLOW_COMMON) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
	flow/pdn.tcl flow/scan_swap.tcl
PLACE_INPUTS := $(PNR_DIR)/floorplan.hash $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl flow/image.tcl
OUTLINE ?=
PNR_ENV = PNR_DIR=$(PNR_DIR) PNR_NETLIST=$(NETLIST) PNR_SDC=$(SDC) PNR_OUTLINE=$(OUTLINE)

.PHONY: floorplan place cts route eco check-floorplan ir-estimate FORCE

# A stage reruns only when the content of its inputs or its settings from the
# command line change: the hash file is rewritten only when it differs.
define content_hash
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(PNR_ENV)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# FLOORPLAN
floorplan: $(PNR_DIR)/floorplan.odb

$(PNR_DIR)/floorplan.hash: $(FLOORPLAN_INPUTS) FORCE
	$(call content_hash,$(FLOORPLAN_INPUTS))

$(PNR_DIR)/floorplan.odb: $(PNR_DIR)/floorplan.hash
	@echo "floorplan: $(PNR_DIR)/floorplan.log"
	@start=$$(date +%s); \
	$(PNR_ENV) $(PNR_RUN) flow/floorplan.tcl > $(PNR_DIR)/floorplan.log 2>&1 \
	  || { tail -30 $(PNR_DIR)/floorplan.log; exit 1; }; \
	echo "floorplan: $$(( $$(date +%s) - start )) s"
	@grep -E "^(OUTLINE|SCAN|WARNING: [0-9]+ flops)" $(PNR_DIR)/floorplan.log || true

# PLACEMENT
place: $(PNR_DIR)/place.odb

$(PNR_DIR)/place.hash: $(PLACE_INPUTS) FORCE
	$(call content_hash,$(PLACE_INPUTS))

$(PNR_DIR)/place.odb: $(PNR_DIR)/place.hash $(PNR_DIR)/floorplan.odb
	@echo "place: $(PNR_DIR)/place.log"
	@start=$$(date +%s); \
	$(PNR_ENV) PNR_DB=$(PNR_DIR)/floorplan.odb $(PNR_RUN) flow/place.tcl > $(PNR_DIR)/place.log 2>&1 \
	  || { tail -30 $(PNR_DIR)/place.log; exit 1; }; \
	echo "place: $$(( $$(date +%s) - start )) s"
	@grep -A2 -E "^TIMING" $(PNR_DIR)/place.log || true
	@QT_QPA_PLATFORM=offscreen PNR_DIR=$(PNR_DIR) $(OPENROAD) -exit -no_init flow/image.tcl \
	  > $(PNR_DIR)/image.log 2>&1 || { tail -20 $(PNR_DIR)/image.log; exit 1; }
	@echo "picture: $(PNR_DIR)/place.png"

# CLOCK TREE, ROUTE AND ECO
# Each stage starts from the database of the one before.
define later_stage
$(1): $$(PNR_DIR)/$(1).odb

$$(PNR_DIR)/$(1).hash: $$(PNR_DIR)/$(2).hash $$(FLOW_COMMON) flow/$(1).tcl FORCE
	$$(call content_hash,$$(PNR_DIR)/$(2).hash $$(FLOW_COMMON) flow/$(1).tcl)

$$(PNR_DIR)/$(1).odb: $$(PNR_DIR)/$(1).hash $$(PNR_DIR)/$(2).odb
	@echo "$(1): $$(PNR_DIR)/$(1).log"
	@start=$$$$(date +%s); \
	$$(PNR_ENV) PNR_DB=$$(PNR_DIR)/$(2).odb $$(PNR_RUN) flow/$(1).tcl > $$(PNR_DIR)/$(1).log 2>&1 \
	  || { tail -30 $$(PNR_DIR)/$(1).log; exit 1; }; \
	echo "$(1): $$$$(( $$$$(date +%s) - start )) s"
	@grep -A2 -E "^TIMING $(1)$$$$" $$(PNR_DIR)/$(1).log || true
endef
$(eval $(call later_stage,cts,place))
$(eval $(call later_stage,route,cts))
$(eval $(call later_stage,eco,route))

# CHECKS
# The check first runs on a copy of the layout with one macro turned to R180,
# where it must fail, and then on the layout itself.
check-floorplan: $(PNR_DIR)/place.odb
	@sed -E '0,/(fakeram7_64x256 \+ [A-Z]+ \( [0-9]+ [0-9]+ \)) FN/s//\1 S/' \
	  $(PNR_DIR)/place.def > $(PNR_DIR)/place_bad.def
	@if $(PNR_ENV) PNR_DEF=$(PNR_DIR)/place_bad.def $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl \
	  > $(PNR_DIR)/check_bad.log 2>&1; then \
	  echo "check-floorplan: the layout with a turned macro passed"; exit 1; \
	else \
	  grep -E "^FAIL macro" $(PNR_DIR)/check_bad.log; echo "check-floorplan: the layout with a turned macro fails, as it must"; \
	fi
	$(PNR_ENV) PNR_DEF=$(PNR_DIR)/place.def $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

ir-estimate: $(PNR_DIR)/floorplan.odb
	PNR_DIR=$(PNR_DIR) PNR_DEF=$(PNR_DIR)/floorplan.def $(OPENROAD) -exit -no_init scripts/ir_estimate.tcl
