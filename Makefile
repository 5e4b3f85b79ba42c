SHELL := /bin/bash
.DELETE_ON_ERROR:

NETLIST ?= $(SYNTH_NETLIST)
SDC ?= constraints/flow.sdc
PNR_DIR ?= build/pnr

-include tools/synth.mk
include tools/pnr.mk

OPENROAD ?= openroad

FLOW_COMMON := flow/settings.tcl flow/setup.tcl tools/pnr.mk
FLOORPLAN_INPUTS := $(NETLIST) $(SDC) $(FLOW_COMMON) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
	flow/pdn.tcl flow/scan_swap.tcl
PLACE_INPUTS := $(PNR_DIR)/floorplan.hash $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl flow/image.tcl
OUTLINE ?=
PNR_ENV = PNR_DIR=$(PNR_DIR) PNR_NETLIST=$(NETLIST) PNR_SDC=$(SDC) PNR_OUTLINE=$(OUTLINE)

.PHONY: power-corner signoff floorplan place cts groute route eco straps final gds check-design check-floorplan timing-units ir-estimate ci ci-bench ci-layout ci-scan early-place FORCE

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

$(PNR_DIR)/place.def $(PNR_DIR)/place.v: $(PNR_DIR)/place.odb ;

# CLOCK TREE, ROUTE AND ECO
# Each stage starts from the database of the one before.
define later_stage
$(1): $$(PNR_DIR)/$(1).odb

$$(PNR_DIR)/$(1).hash: $$(PNR_DIR)/$(2).hash $$(FLOW_COMMON) flow/$(1).tcl FORCE
	$$(call content_hash,$$(PNR_DIR)/$(2).hash $$(FLOW_COMMON) flow/$(1).tcl)

$$(PNR_DIR)/$(1).odb: $$(PNR_DIR)/$(1).hash $$(PNR_DIR)/$(2).odb
	@echo "$(1): $$(PNR_DIR)/$(1).log"
	@start=$$$$(date +%s); \
	$$(PNR_ENV) PNR_DB=$$(PNR_DIR)/$(2).odb $$(PNR_REPAIR_RUN) flow/$(1).tcl > $$(PNR_DIR)/$(1).log 2>&1 \
	  || { tail -30 $$(PNR_DIR)/$(1).log; exit 1; }; \
	echo "$(1): $$$$(( $$$$(date +%s) - start )) s"
	@grep -A2 -E "^TIMING $(1)$$$$" $$(PNR_DIR)/$(1).log || true
endef
$(eval $(call later_stage,cts,place))
$(eval $(call later_stage,groute,cts))
$(eval $(call later_stage,route,groute))
$(eval $(call later_stage,eco,route))
# STRAPS
# M7 straps at half the pitch over the register files, added to the routed
# design; the nets that they cross are routed again. The stage is not yet on
# the way to final: its layout (run freeze-9) has not been through sign-off.
STRAPS_INPUTS := $(PNR_DIR)/eco.hash $(FLOW_COMMON) flow/pdn.tcl flow/straps_grid.tcl flow/straps.tcl \
	scripts/strap_conflicts.py

straps: $(PNR_DIR)/straps.odb

$(PNR_DIR)/straps.hash: $(STRAPS_INPUTS) FORCE
	$(call content_hash,$(STRAPS_INPUTS))

$(PNR_DIR)/straps.odb: $(PNR_DIR)/straps.hash $(PNR_DIR)/eco.odb
	@echo "straps: $(PNR_DIR)/straps.log"
	@start=$$(date +%s); \
	$(PNR_ENV) PNR_DB=$(PNR_DIR)/eco.odb $(PNR_RUN) flow/straps_grid.tcl > $(PNR_DIR)/straps_grid.log 2>&1 \
	  || { tail -30 $(PNR_DIR)/straps_grid.log; exit 1; }; \
	python3 scripts/strap_conflicts.py $(PNR_DIR)/straps_added.txt $(PNR_DIR)/straps_grid.def \
	  $(PNR_DIR)/straps_nets.txt || exit 1; \
	$(PNR_ENV) PNR_DB=$(PNR_DIR)/straps_grid.odb $(PNR_REPAIR_RUN) flow/straps.tcl > $(PNR_DIR)/straps.log 2>&1 \
	  || { tail -30 $(PNR_DIR)/straps.log; exit 1; }; \
	echo "straps: $$(( $$(date +%s) - start )) s"
	@grep -A2 -E "^TIMING straps$$" $(PNR_DIR)/straps.log || true

$(eval $(call later_stage,final,eco))

$(PNR_DIR)/final.def $(PNR_DIR)/final.v: $(PNR_DIR)/final.odb ;

# GDS
# The routed DEF streamed with the cells' own layouts; the SRAMs come from
# their LEF.
PYTHON_EXE ?= python3
MACRO_LEFS = $(foreach master,fakeregfile_128x64 fakeram7_64x256,/opt/orfs/flow/platforms/asap7/lef/$(master).lef)

gds: $(PNR_DIR)/final.gds

$(PNR_DIR)/final.gds: $(PNR_DIR)/final.def scripts/gds_merge.py
	$(PYTHON_EXE) scripts/gds_merge.py /opt/orfs/flow/platforms/asap7 $< $@ $(MACRO_LEFS)

# CHECKS
# Each check first runs on a faulty copy of the layout, where it must fail,
# and then on the layout itself. check-design puts one fault for each of its
# rules into the database; check-floorplan turns one macro to R180.
DESIGN_RULES := sdc_names check_setup macro_legal macro_overlap supply_pins

check-design: $(PNR_DIR)/place.odb
	@$(PNR_ENV) PNR_DB=$< PNR_FAULTS=flow/check_faults.tcl $(PNR_RUN) flow/check_design.tcl \
	  > $(PNR_DIR)/check_design_bad.log 2>&1 && { echo "check-design: the design with faults passed"; exit 1; }; \
	for rule in $(DESIGN_RULES); do \
	  grep -q "^FAIL $$rule:" $(PNR_DIR)/check_design_bad.log || { echo "check-design: no failure of $$rule on its fault"; exit 1; }; \
	done; echo "check-design: each fault fails its rule, as it must"
	@$(PNR_ENV) PNR_DB=$< $(PNR_RUN) flow/check_design.tcl > $(PNR_DIR)/check_design.log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL|check_design)" $(PNR_DIR)/check_design.log || tail -20 $(PNR_DIR)/check_design.log; exit $$status

# A rule that the layout misses fails here unless tests/cases/floorplan_misses.txt
# lists it with its reason; a listed miss that passes again fails too.
FLOORPLAN_MISSES := tests/cases/floorplan_misses.txt
FLOORPLAN_SUMMARY := ^check_floorplan: (all rules pass|[0-9]+ rules failed)$$

check-floorplan: $(PNR_DIR)/place.odb $(FLOORPLAN_MISSES)
	@sed -E '0,/(fakeram7_64x256 \+ [A-Z]+ \( [0-9]+ [0-9]+ \)) FN/s//\1 S/' \
	  $(PNR_DIR)/place.def > $(PNR_DIR)/place_bad.def
	@$(PNR_ENV) PNR_DEF=$(PNR_DIR)/place_bad.def $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl \
	  > $(PNR_DIR)/check_bad.log 2>&1; \
	if python3 scripts/listed_misses.py $(PNR_DIR)/check_bad.log $(FLOORPLAN_MISSES) --summary '$(FLOORPLAN_SUMMARY)' \
	  > $(PNR_DIR)/check_bad_misses.log; then \
	  echo "check-floorplan: the layout with a turned macro passed"; exit 1; \
	fi; \
	grep -q "^FAIL macro_orientation: .* R180 (not listed)" $(PNR_DIR)/check_bad_misses.log \
	  || { echo "check-floorplan: the turned macro did not fail macro_orientation"; exit 1; }; \
	grep "(not listed)" $(PNR_DIR)/check_bad_misses.log; \
	echo "check-floorplan: the layout with a turned macro fails, as it must"
	@python3 scripts/layout_faults.py crowd-cells $(PNR_DIR)/place.def $(PNR_DIR)/place_crowded.def
	@$(PNR_ENV) PNR_DEF=$(PNR_DIR)/place_crowded.def $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl \
	  > $(PNR_DIR)/check_crowded.log 2>&1; \
	if python3 scripts/listed_misses.py $(PNR_DIR)/check_crowded.log $(FLOORPLAN_MISSES) --summary '$(FLOORPLAN_SUMMARY)' \
	  > $(PNR_DIR)/check_crowded_misses.log; then \
	  echo "check-floorplan: the layout with crowded cells passed"; exit 1; \
	fi; \
	grep -q "^FAIL region_density: .* (listed, but .* over " $(PNR_DIR)/check_crowded_misses.log \
	  || { echo "check-floorplan: the crowded cells did not break the listed density bound"; exit 1; }; \
	grep "(listed, but" $(PNR_DIR)/check_crowded_misses.log; \
	echo "check-floorplan: the layout with crowded cells fails the listed bound, as it must"
	@$(PNR_ENV) PNR_DEF=$(PNR_DIR)/place.def $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl \
	  > $(PNR_DIR)/check_floorplan.log 2>&1; grep -E "^PASS" $(PNR_DIR)/check_floorplan.log; \
	python3 scripts/listed_misses.py $(PNR_DIR)/check_floorplan.log $(FLOORPLAN_MISSES) --summary '$(FLOORPLAN_SUMMARY)'

# Failing setup endpoints of a stage, counted by unit.
STAGE ?= place
timing-units: $(PNR_DIR)/$(STAGE).odb
	@$(PNR_ENV) PNR_STAGE=$(STAGE) PNR_DB=$< $(PNR_RUN) flow/timing_units.tcl > $(PNR_DIR)/$(STAGE).units.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/$(STAGE).units.log; exit 1; }
	@cat $(PNR_DIR)/reports/$(STAGE).units.txt; grep -E "^(worst|tns)" $(PNR_DIR)/$(STAGE).units.log

ir-estimate: $(PNR_DIR)/floorplan.odb
	PNR_DIR=$(PNR_DIR) PNR_DEF=$(PNR_DIR)/floorplan.def $(OPENROAD) -exit -no_init scripts/ir_estimate.tcl

include scripts/layout_reports.mk

# EARLY SIGN-OFF ON THE PLACED DESIGN
SIGNOFF_CORES ?= 8

early-place: $(PNR_DIR)/place.def
	signoff run signoff/madeleine_arb.toml -j $(SIGNOFF_CORES) --early $< --out build/signoff/ci-early

# POWER CORNER
# Sign-off's power and drop use the corner with the highest supply current.
# Each corner is timed in a session of its own with the same activity; the
# check first runs against a corner that is not the highest and must fail.
POWER_CORNERS := SS TT FF

power-corner: $(PNR_DIR)/final.def
	@for corner in $(POWER_CORNERS); do \
	  POWER_CORNER=$$corner POWER_NETLIST=$(PNR_DIR)/final.v \
	    sta -exit -no_init scripts/power_corners.tcl > $(PNR_DIR)/reports/power_$$corner.log 2>&1 \
	    || { tail -5 $(PNR_DIR)/reports/power_$$corner.log; exit 1; }; \
	  grep "^POWER" $(PNR_DIR)/reports/power_$$corner.log; \
	done
	@python3 scripts/power_corner.py signoff/madeleine_arb.toml \
	  $(foreach corner,$(POWER_CORNERS),$(PNR_DIR)/reports/power_$(corner).log)

# SIGN-OFF
# The whole level from the sources to GDS, the project's own checks on the
# final layout and netlist, then every check of the sign-off command, which
# runs even when an own check fails; the target fails when either does. The
# command needs hours at this size (signoff-2 had not ended after 3.5 hours
# on 4 cores, with the machine at about 23 GB), so it runs after the rest.
SIGNOFF_FULL_CORES ?= 6
OWN_CHECKS ?= layout-reports netlist-sims power-corner

signoff: gds ir-estimate
	@status=0; \
	$(MAKE) --no-print-directory -k $(OWN_CHECKS) || { status=1; echo "signoff: an own check failed"; }; \
	signoff run signoff/madeleine_arb.toml -j $(SIGNOFF_FULL_CORES) --out build/signoff/madeleine_arb || status=1; \
	exit $$status

# CI
# The bench and the layout run side by side; the layout's checks start once
# the placed design is written.
CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_JOBS ?= 4

ci:
	@start=$$(date +%s); $(MAKE) --no-print-directory -j $(CI_JOBS) ci-bench ci-layout; status=$$?; \
	echo "ci: $$(( $$(date +%s) - start )) s, exit $$status"; exit $$status

ci-bench:
	signoff run signoff/madeleine_arb.toml -j $(SIGNOFF_CORES) --only $(CI_CHECKS) --out build/signoff/ci-bench

ci-layout: check-design equiv-placed early-place check-floorplan ci-scan

# The placed netlist's chains shift in simulation, on the chain list that
# placement writes.
ci-scan: $(PNR_DIR)/place.v
	$(MAKE) --no-print-directory scan-sim SIM_NETLIST=$(PNR_DIR)/place.v

# PICTURE FOR THE README
# doc/layout.png is generated: the final layout's picture, scaled down.
$(PNR_DIR)/final.png: $(PNR_DIR)/final.def flow/image.tcl
	QT_QPA_PLATFORM=offscreen PNR_DIR=$(PNR_DIR) PNR_IMAGE_STAGE=final $(OPENROAD) -exit -no_init flow/image.tcl \
	  > $(PNR_DIR)/image_final.log 2>&1 || { tail -20 $(PNR_DIR)/image_final.log; exit 1; }

layout-picture: $(PNR_DIR)/final.png
	convert $< -resize 1000x -colors 64 doc/layout.png

# UNIT BENCHES
include tests/unit/unit.mk
include tests/netlist/netlist.mk


# ORDERING MODELS
# Outside CI: needs Debian's rumur and about five minutes.
.PHONY: model
model:
	$(MAKE) -C model model
