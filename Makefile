# Cassiabark-STR build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW := build/flow
OPENROAD := openroad -no_init -no_splash -exit
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS := constraints/str_common.sdc constraints/str_func.sdc constraints/str_shift.sdc

.PHONY: synth floorplan pdn global_place place ci-flow ci-flow-fails check-floorplan check-floorplan-fails image FORCE

synth: $(FLOW)/1_synth.v
floorplan: $(FLOW)/2_floorplan.odb
pdn: $(FLOW)/3_pdn.odb
global_place: $(FLOW)/4_1_global.odb
place: $(FLOW)/4_place.odb

# Stop on an unconstrained endpoint, a constraint that names nothing, an illegal SRAM or a loose supply
ci-flow: global_place

# Show that each of those checks fails on a planted fault
ci-flow-fails: $(FLOW)/3_pdn.odb
	tclsh tests/cases/flow_faults.tcl

# Write a stage's input hashes, touching the file only when they change, so that stages rerun on content alone
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run a stage with its log and its run time
define run
	@mkdir -p $(FLOW)/logs
	@echo "flow: $(1)"
	@start=$$(date +%s); $(2) 2>&1 | tee $(FLOW)/logs/$(1).log; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(FLOW)/logs/$(1).time
endef

$(FLOW)/synth.sha: design.json $(RTL_FILES) flow/synth.tcl flow/platform.tcl FORCE
	$(stamp)
$(FLOW)/1_synth.v: $(FLOW)/synth.sha
	$(call run,synth,yosys -c flow/synth.tcl)

$(FLOW)/floorplan.sha: $(FLOW)/1_synth.v flow/floorplan.tcl flow/outline.tcl flow/platform.tcl design.json FORCE
	$(stamp)
$(FLOW)/2_floorplan.odb: $(FLOW)/floorplan.sha
	$(call run,floorplan,$(OPENROAD) flow/floorplan.tcl)

$(FLOW)/pdn.sha: $(FLOW)/2_floorplan.odb flow/pdn.tcl flow/platform.tcl FORCE
	$(stamp)
$(FLOW)/3_pdn.odb: $(FLOW)/pdn.sha
	$(call run,pdn,$(OPENROAD) flow/pdn.tcl)

$(FLOW)/global_place.sha: $(FLOW)/3_pdn.odb flow/global_place.tcl flow/platform.tcl $(CONSTRAINTS) FORCE
	$(stamp)
$(FLOW)/4_1_global.odb: $(FLOW)/global_place.sha
	$(call run,global_place,$(OPENROAD) flow/global_place.tcl)

$(FLOW)/place.sha: $(FLOW)/4_1_global.odb flow/place.tcl flow/platform.tcl $(CONSTRAINTS) FORCE
	$(stamp)
$(FLOW)/4_place.odb: $(FLOW)/place.sha
	$(call run,place,$(OPENROAD) flow/place.tcl)

# Hold the placed design to the floorplan and scan targets
check-floorplan: $(FLOW)/4_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

# Show that the floorplan check fails on a damaged copy of the placed design
check-floorplan-fails: $(FLOW)/4_place.odb
	$(OPENROAD) tests/cases/damage_floorplan.tcl
	! FLOORPLAN_DB=$(FLOW)/tests/damaged.odb $(OPENROAD) scripts/check_floorplan.tcl

# Draw the placed layout; the GUI needs a display, so it runs under a virtual one
image: $(FLOW)/4_place.odb
	xvfb-run -a openroad -no_init -no_splash -gui flow/image.tcl

# Regenerate the testbench cases from the reference model
.PHONY: cases ci ci-function ci-early
cases:
	python3 model/generate_cases.py

# Continuous integration: function checks, the flow through placement, the floorplan check and the early sign-off
ci: ci-function ci-flow ci-flow-fails place check-floorplan check-floorplan-fails ci-early

ci-function:
	signoff run signoff/str.toml --only lock,design,bench,coverage,mutants --out build/ci/function -j 6

ci-early: $(FLOW)/4_place.odb
	signoff run signoff/str.toml --early $(FLOW)/4_place.odb --out build/ci/early -j 4
