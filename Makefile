# Cassiabark-STR build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW := build/flow
# The ECO revision's folder, set here because the signoff target's prerequisites name it
ECO_DIR := $(FLOW)/eco
OPENROAD := openroad -no_init -no_splash -exit
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS := constraints/str_common.sdc constraints/str_func.sdc constraints/str_shift.sdc

.PHONY: synth floorplan pdn global_place scan spares place cts repair global_route route route_repair final gds ci-flow ci-flow-fails \
	check-floorplan check-floorplan-fails check-final power-sources check-reset check-reset-fails check-latency check-latency-fails check-sample-hold check-sample-hold-fails check-clock check-clock-fails check-scan check-scan-fails signoff image views route_fix \
	check-repair-guard-fails check-spares check-spares-fails report-decap check-final-eco check-final-eco-fails eco views-eco signoff-base signoff-eco check-eco-share check-eco-share-fails FORCE

synth: $(FLOW)/1_synth.v
floorplan: $(FLOW)/2_floorplan.odb
pdn: $(FLOW)/3_pdn.odb
global_place: $(FLOW)/4_1_global.odb
scan: $(FLOW)/4_2_scan.odb
spares: $(FLOW)/4_3_spares.odb
place: $(FLOW)/4_place.odb
cts: $(FLOW)/5_1_tree.odb
repair: $(FLOW)/5_cts.odb
global_route: $(FLOW)/6_1_grt.odb
route: $(FLOW)/6_2_route.odb
route_repair: $(FLOW)/6_4_repair.odb
route_fix: $(FLOW)/6_5_fix.odb
final: $(FLOW)/6_final.odb
gds: $(FLOW)/6_final.gds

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

$(FLOW)/global_place.sha: $(FLOW)/3_pdn.odb flow/global_place.tcl flow/outline.tcl flow/platform.tcl $(CONSTRAINTS) FORCE
	$(stamp)
$(FLOW)/4_1_global.odb: $(FLOW)/global_place.sha
	$(call run,global_place,$(OPENROAD) flow/global_place.tcl)

$(FLOW)/scan.sha: $(FLOW)/4_1_global.odb flow/scan.tcl flow/platform.tcl FORCE
	$(stamp)
$(FLOW)/4_2_scan.odb: $(FLOW)/scan.sha
	$(call run,scan,$(OPENROAD) flow/scan.tcl)

$(FLOW)/spares.sha: $(FLOW)/4_2_scan.odb flow/spares.tcl flow/spare_plan.tcl flow/outline.tcl flow/platform.tcl FORCE
	$(stamp)
$(FLOW)/4_3_spares.odb: $(FLOW)/spares.sha
	$(call run,spares,$(OPENROAD) flow/spares.tcl)

$(FLOW)/place.sha: $(FLOW)/4_3_spares.odb flow/place.tcl flow/platform.tcl $(CONSTRAINTS) FORCE
	$(stamp)
$(FLOW)/4_place.odb: $(FLOW)/place.sha
	$(call run,place,$(OPENROAD) flow/place.tcl)

$(FLOW)/cts.sha: $(FLOW)/4_place.odb flow/cts.tcl flow/platform.tcl flow/routing.tcl $(CONSTRAINTS) FORCE
	$(stamp)
$(FLOW)/5_1_tree.odb: $(FLOW)/cts.sha
	$(call run,cts,$(OPENROAD) flow/cts.tcl)

$(FLOW)/repair.sha: $(FLOW)/5_1_tree.odb flow/repair.tcl flow/repair_shift.tcl flow/platform.tcl $(CONSTRAINTS) FORCE
	$(stamp)
$(FLOW)/5_cts.odb: $(FLOW)/repair.sha
	$(call run,repair,$(OPENROAD) flow/repair.tcl)
	$(call run,repair_shift,$(OPENROAD) flow/repair_shift.tcl)

$(FLOW)/global_route.sha: $(FLOW)/5_cts.odb flow/global_route.tcl flow/platform.tcl flow/routing.tcl $(CONSTRAINTS) FORCE
	$(stamp)
$(FLOW)/6_1_grt.odb: $(FLOW)/global_route.sha
	$(call run,global_route,$(OPENROAD) flow/global_route.tcl)

# Route in detail only when global routing left no overflow and setup is nearly met
$(FLOW)/route.sha: $(FLOW)/6_1_grt.odb flow/route.tcl flow/decap.tcl flow/outline.tcl flow/platform.tcl FORCE
	$(stamp)
$(FLOW)/6_2_route.odb: $(FLOW)/route.sha
	$(call run,route,$(OPENROAD) flow/route.tcl)

# Repair in two rounds, each on the extracted wires of the last
# Extraction writes the typical, slow and fast SPEFs in that order, so the fast one stands for all three.
$(FLOW)/extract.sha: $(FLOW)/6_2_route.odb flow/extract.tcl flow/routing.tcl FORCE
	$(stamp)
$(FLOW)/6_2_route_fast.spef: $(FLOW)/extract.sha
	$(call run,extract,EXTRACT_STAGE=6_2_route $(OPENROAD) flow/extract.tcl)

$(FLOW)/route_repair.sha: $(FLOW)/6_2_route.odb $(FLOW)/6_2_route_fast.spef flow/route_repair.tcl flow/guard.tcl flow/decap.tcl flow/decap_room.tcl flow/platform.tcl $(CONSTRAINTS) FORCE
	$(stamp)
$(FLOW)/6_3_repair.odb: $(FLOW)/route_repair.sha
	$(call run,route_repair,REPAIR_INPUT=6_2_route REPAIR_OUTPUT=6_3_repair $(OPENROAD) flow/route_repair.tcl)

$(FLOW)/extract_2.sha: $(FLOW)/6_3_repair.odb flow/extract.tcl flow/routing.tcl FORCE
	$(stamp)
$(FLOW)/6_3_repair_fast.spef: $(FLOW)/extract_2.sha
	$(call run,extract_2,EXTRACT_STAGE=6_3_repair $(OPENROAD) flow/extract.tcl)

$(FLOW)/route_repair_2.sha: $(FLOW)/6_3_repair.odb $(FLOW)/6_3_repair_fast.spef flow/route_repair.tcl flow/guard.tcl flow/decap.tcl flow/decap_room.tcl flow/platform.tcl $(CONSTRAINTS) FORCE
	$(stamp)
$(FLOW)/6_4_repair.odb: $(FLOW)/route_repair_2.sha
	$(call run,route_repair_2,REPAIR_INPUT=6_3_repair REPAIR_OUTPUT=6_4_repair $(OPENROAD) flow/route_repair.tcl)

# Fix the last design-rule violations on the routed wires of the last round, by sizing alone where it can
$(FLOW)/extract_3.sha: $(FLOW)/6_4_repair.odb flow/extract.tcl flow/routing.tcl FORCE
	$(stamp)
$(FLOW)/6_4_repair_fast.spef: $(FLOW)/extract_3.sha
	$(call run,extract_3,EXTRACT_STAGE=6_4_repair $(OPENROAD) flow/extract.tcl)

$(FLOW)/route_fix.sha: $(FLOW)/6_4_repair.odb $(FLOW)/6_4_repair_fast.spef flow/route_fix.tcl flow/guard.tcl flow/decap.tcl flow/decap_room.tcl flow/platform.tcl $(CONSTRAINTS) FORCE
	$(stamp)
$(FLOW)/6_5_fix.odb: $(FLOW)/route_fix.sha
	$(call run,route_fix,$(OPENROAD) flow/route_fix.tcl)

$(FLOW)/final.sha: $(FLOW)/6_5_fix.odb flow/final.tcl flow/platform.tcl flow/routing.tcl FORCE
	$(stamp)
$(FLOW)/6_final.odb: $(FLOW)/final.sha
	$(call run,final,$(OPENROAD) flow/final.tcl)

$(FLOW)/gds.sha: $(FLOW)/6_final.odb flow/stream.py design.json FORCE
	$(stamp)
$(FLOW)/6_final.gds: $(FLOW)/gds.sha
	$(call run,gds,klayout -b -r flow/stream.py -rd design=str_top -rd def_file=$(FLOW)/6_final.def \
		-rd gds_file=$@ -rd macros="$$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')")

# Write the views of a revision, the base one by default, each corner in an OpenROAD session of its own
VIEWS_DB ?= $(FLOW)/6_final.odb
VIEWS_GDS ?= $(FLOW)/6_final.gds
VIEWS_SDC ?= constraints/str_func.sdc
VIEWS_DIR ?= $(FLOW)/views
VIEWS_ENV = VIEWS_DB=$(VIEWS_DB) VIEWS_GDS=$(VIEWS_GDS) VIEWS_SDC="$(VIEWS_SDC)" VIEWS_DIR=$(VIEWS_DIR)
views: $(VIEWS_DB) $(VIEWS_GDS) $(VIEWS_SDC) flow/views.tcl flow/views_corner.tcl flow/platform.tcl flow/routing.tcl
	$(call run,views,$(VIEWS_ENV) $(OPENROAD) flow/views.tcl)
	$(call run,views_slow,$(VIEWS_ENV) VIEWS_CORNER=slow $(OPENROAD) flow/views_corner.tcl)
	$(call run,views_typical,$(VIEWS_ENV) VIEWS_CORNER=typical $(OPENROAD) flow/views_corner.tcl)
	$(call run,views_fast,$(VIEWS_ENV) VIEWS_CORNER=fast $(OPENROAD) flow/views_corner.tcl)

# Hold the placed design to the floorplan and scan targets
check-floorplan: $(FLOW)/4_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

# Show that the floorplan check fails on a damaged copy of the placed design
check-floorplan-fails: $(FLOW)/4_place.odb
	$(OPENROAD) tests/cases/damage_floorplan.tcl
	! FLOORPLAN_DB=$(FLOW)/tests/damaged.odb $(OPENROAD) scripts/check_floorplan.tcl

# Hold the clock tree to its targets, on the routed database once it exists
CLOCK_DB ?= $(FLOW)/6_final.odb
check-clock: $(CLOCK_DB)
	CLOCK_DB=$(CLOCK_DB) $(OPENROAD) scripts/clock_check.tcl

# Show that the clock check fails on a tree with one late register
check-clock-fails: $(FLOW)/5_cts.odb
	$(OPENROAD) tests/cases/late_clock.tcl
	! CLOCK_DB=$(FLOW)/tests/late_clock.odb $(OPENROAD) scripts/clock_check.tcl

# Flush a pattern through every scan chain of the final netlist
SCAN_NETLIST ?= $(FLOW)/6_final.v
check-scan: $(SCAN_NETLIST)
	SCAN_NETLIST=$(SCAN_NETLIST) tclsh scripts/scan_shift_check.tcl

# Show that the shift simulation fails on a netlist with one chain cut
check-scan-fails: $(FLOW)/4_place.odb
	$(OPENROAD) tests/cases/cut_chain.tcl
	! SCAN_NETLIST=$(FLOW)/tests/cut_chain.v tclsh scripts/scan_shift_check.tcl

# Check in a four-state simulation that no control output is unknown after either reset (RESET_NETLIST for a netlist)
check-reset:
	tclsh scripts/reset_check.tcl

# Show that the reset simulation fails on an RTL copy whose sym_valid register has no reset
check-reset-fails:
	tclsh tests/cases/unreset_output.tcl

# Hold the symbol and loop latencies to their limits in simulation of a netlist, the final one by default
LATENCY_NETLIST ?= $(FLOW)/6_final.v
check-latency: $(LATENCY_NETLIST)
	LATENCY_NETLIST=$(LATENCY_NETLIST) tclsh scripts/latency_check.tcl

# Show that the latency simulation fails on a netlist with late symbol outputs
check-latency-fails: $(FLOW)/1_synth.v
	$(OPENROAD) tests/cases/late_symbols.tcl
	! LATENCY_NETLIST=build/latency_check/late_symbols.v tclsh scripts/latency_check.tcl | tee build/latency_check/late_symbols.log
	grep -q "latency_check: FAIL track2: BENCH FAIL: output 0 missing" build/latency_check/late_symbols.log

# Hold the sample inputs at the fast corner on the final database (R9 of the design review)
check-sample-hold: $(FLOW)/6_final.odb
	$(OPENROAD) scripts/sample_hold.tcl

# Show that the sample hold check fails when an input register loses its delay cells
check-sample-hold-fails: $(FLOW)/6_final.odb
	$(OPENROAD) tests/cases/bypass_sample_delay.tcl
	! HOLD_DB=$(FLOW)/tests/bypass.odb $(OPENROAD) scripts/sample_hold.tcl

# Write the supply feed points of the IR-drop analysis from the power grid
power-sources: $(FLOW)/3_pdn.odb
	$(OPENROAD) scripts/power_sources.tcl

# Hold the routed design to the floorplan targets, utilization included
check-final: $(FLOW)/6_final.odb
	FLOORPLAN_DB=$(FLOW)/6_final.odb $(OPENROAD) scripts/check_floorplan.tcl

# Show that the repair rounds' guard finds nets to route after a round that only resizes
check-repair-guard-fails: $(FLOW)/6_final.odb
	! GUARD_DB=$(FLOW)/6_final.odb $(OPENROAD) tests/cases/resize_only.tcl | tee $(FLOW)/tests/resize_only.log
	grep -q "resize_only: FAIL the guard finds" $(FLOW)/tests/resize_only.log

# Hold the spare clusters and the decap to their plan on a final database, the base one by default
SPARE_DB ?= $(FLOW)/6_final.odb
check-spares: $(SPARE_DB)
	SPARE_DB=$(SPARE_DB) $(OPENROAD) scripts/spare_check.tcl

# Show that the spare check fails on a copy with one cluster and one logic tile's decap removed
SPARE_DAMAGED ?= $(FLOW)/tests/damaged_spares
check-spares-fails: $(SPARE_DB)
	@mkdir -p $(dir $(SPARE_DAMAGED))
	SPARE_DB=$(SPARE_DB) DAMAGED_DB=$(SPARE_DAMAGED).odb $(OPENROAD) tests/cases/damage_spares.tcl
	! SPARE_DB=$(SPARE_DAMAGED).odb $(OPENROAD) scripts/spare_check.tcl | tee $(SPARE_DAMAGED).log
	grep -q "spare_check: FAIL cluster .* is missing" $(SPARE_DAMAGED).log
	grep -q "spare_check: FAIL tile .* um2 of decap, under" $(SPARE_DAMAGED).log

# Report the decap by tile and beside the clock tree buffers and the SRAMs' supply pins
DECAP_DB ?= $(FLOW)/6_final.odb
report-decap: $(DECAP_DB)
	DECAP_DB=$(DECAP_DB) $(OPENROAD) scripts/decap_report.tcl

# Rebuild both revisions to the GDS, then run the sign-off and the project's own checks on each
# Every check runs whatever the others give, and the target fails if any of them failed.
signoff: $(FLOW)/6_final.gds $(ECO_DIR)/6_final.gds
	@status=0; \
	$(MAKE) signoff-base || status=1; \
	$(MAKE) signoff-eco || status=1; \
	exit $$status

signoff-base: $(FLOW)/6_final.gds
	@status=0; \
	$(MAKE) power-sources || status=1; \
	signoff run signoff/str.toml --record --out build/signoff/str -j 8 || status=1; \
	for check in check-final check-clock check-spares check-scan check-reset check-sample-hold check-spares-fails check-scan-fails check-clock-fails check-floorplan-fails check-reset-fails check-sample-hold-fails check-repair-guard-fails; do \
		$(MAKE) $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	RESET_NETLIST=$(FLOW)/6_final.v $(MAKE) check-reset || { echo "signoff: check-reset on the final netlist failed"; status=1; }; \
	for netlist in $(FLOW)/1_synth.v $(FLOW)/6_final.v; do \
		LATENCY_NETLIST=$$netlist $(MAKE) check-latency || { echo "signoff: check-latency on $$netlist failed"; status=1; }; \
	done; \
	$(MAKE) check-latency-fails || { echo "signoff: check-latency-fails failed"; status=1; }; \
	exit $$status

# I/O ECO revision, a scripted change on the base's final database
ECO_SCRIPTS := flow/platform.tcl flow/routing.tcl flow/decap.tcl flow/decap_room.tcl $(CONSTRAINTS) constraints/str_eco.sdc
ECO_ENV = ECO_BASE=$(FLOW)/6_final ECO_DIR=$(ECO_DIR)

eco: $(ECO_DIR)/6_final.gds

# Move the symbol pins and their port buffers, and route the moved nets
$(ECO_DIR)/pins.sha: $(FLOW)/6_final.odb $(FLOW)/6_final_fast.spef flow/eco.tcl $(ECO_SCRIPTS) FORCE
	$(stamp)
$(ECO_DIR)/6_1_pins.odb: $(ECO_DIR)/pins.sha
	$(call run,eco_pins,$(ECO_ENV) $(OPENROAD) flow/eco.tcl)

# Extract the moved nets' wires in a session of their own
$(ECO_DIR)/extract.sha: $(ECO_DIR)/6_1_pins.odb flow/extract.tcl flow/routing.tcl FORCE
	$(stamp)
$(ECO_DIR)/6_1_pins_fast.spef: $(ECO_DIR)/extract.sha
	$(call run,eco_extract,EXTRACT_STAGE=eco/6_1_pins $(OPENROAD) flow/extract.tcl)

# Repair the sample and symbol paths on the routed wires
$(ECO_DIR)/repair.sha: $(ECO_DIR)/6_1_pins.odb $(ECO_DIR)/6_1_pins_fast.spef flow/eco_repair.tcl $(ECO_SCRIPTS) FORCE
	$(stamp)
$(ECO_DIR)/6_2_repair.odb: $(ECO_DIR)/repair.sha
	$(call run,eco_repair,$(ECO_ENV) $(OPENROAD) flow/eco_repair.tcl)

$(ECO_DIR)/final.sha: $(ECO_DIR)/6_2_repair.odb flow/eco_final.tcl $(ECO_SCRIPTS) FORCE
	$(stamp)
$(ECO_DIR)/6_final.odb: $(ECO_DIR)/final.sha
	$(call run,eco_final,$(ECO_ENV) $(OPENROAD) flow/eco_final.tcl)

$(ECO_DIR)/gds.sha: $(ECO_DIR)/6_final.odb flow/stream.py design.json FORCE
	$(stamp)
$(ECO_DIR)/6_final.gds: $(ECO_DIR)/gds.sha
	$(call run,eco_gds,klayout -b -r flow/stream.py -rd design=str_top -rd def_file=$(ECO_DIR)/6_final.def \
		-rd gds_file=$@ -rd macros="$$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')")

# Write the ECO revision's views
views-eco: $(ECO_DIR)/6_final.gds
	$(MAKE) views VIEWS_DB=$(ECO_DIR)/6_final.odb VIEWS_GDS=$(ECO_DIR)/6_final.gds VIEWS_SDC=constraints/str_eco.sdc VIEWS_DIR=$(ECO_DIR)/views

# Hold the cells that the ECO added or moved under 4% of the base's
check-eco-share: $(FLOW)/6_final.odb $(ECO_DIR)/6_final.odb
	BASE_DB=$(FLOW)/6_final.odb ECO_DB=$(ECO_DIR)/6_final.odb $(OPENROAD) scripts/eco_share.tcl

# Show that the share check fails on a copy of the ECO database with 5% of its cells moved
check-eco-share-fails: $(FLOW)/6_final.odb $(ECO_DIR)/6_final.odb
	ECO_DB=$(ECO_DIR)/6_final.odb MOVED_DB=$(FLOW)/tests/eco_moved.odb $(OPENROAD) tests/cases/move_cells.tcl
	! BASE_DB=$(FLOW)/6_final.odb ECO_DB=$(FLOW)/tests/eco_moved.odb $(OPENROAD) scripts/eco_share.tcl

# Hold the ECO's routed design to the floorplan targets, with the symbol pins in the north third
check-final-eco: $(ECO_DIR)/6_final.odb
	FLOORPLAN_REVISION=eco FLOORPLAN_DB=$(ECO_DIR)/6_final.odb $(OPENROAD) scripts/check_floorplan.tcl

# Show that the ECO's floorplan check fails on the base, whose symbol pins are in the middle third
check-final-eco-fails: $(FLOW)/6_final.odb
	! FLOORPLAN_REVISION=eco FLOORPLAN_DB=$(FLOW)/6_final.odb $(OPENROAD) scripts/check_floorplan.tcl

# Sign off the ECO revision, then run the project's own checks on its netlist and database
signoff-eco: $(ECO_DIR)/6_final.gds
	@status=0; \
	signoff run signoff/str_eco.toml --record --out build/signoff/str_eco -j 8 || status=1; \
	CLOCK_DB=$(ECO_DIR)/6_final.odb $(MAKE) check-clock || { echo "signoff-eco: check-clock failed"; status=1; }; \
	SCAN_NETLIST=$(ECO_DIR)/6_final.v $(MAKE) check-scan || { echo "signoff-eco: check-scan failed"; status=1; }; \
	RESET_NETLIST=$(ECO_DIR)/6_final.v $(MAKE) check-reset || { echo "signoff-eco: check-reset failed"; status=1; }; \
	HOLD_DB=$(ECO_DIR)/6_final.odb $(MAKE) check-sample-hold || { echo "signoff-eco: check-sample-hold failed"; status=1; }; \
	LATENCY_NETLIST=$(ECO_DIR)/6_final.v $(MAKE) check-latency || { echo "signoff-eco: check-latency failed"; status=1; }; \
	SPARE_DB=$(ECO_DIR)/6_final.odb $(MAKE) check-spares || { echo "signoff-eco: check-spares failed"; status=1; }; \
	SPARE_DB=$(ECO_DIR)/6_final.odb SPARE_DAMAGED=$(ECO_DIR)/tests/damaged_spares $(MAKE) check-spares-fails || { echo "signoff-eco: check-spares-fails failed"; status=1; }; \
	for check in check-final-eco check-final-eco-fails check-eco-share check-eco-share-fails; do \
		$(MAKE) $$check || { echo "signoff-eco: $$check failed"; status=1; }; \
	done; \
	exit $$status

# Draw a layout; the GUI needs a display, so it runs under a virtual one
IMAGE_DB ?= $(FLOW)/4_place.odb
image: $(IMAGE_DB)
	IMAGE_DB=$(IMAGE_DB) xvfb-run -a openroad -no_init -no_splash -gui flow/image.tcl

# Regenerate the testbench cases from the reference model
.PHONY: cases ci ci-function ci-early
cases:
	python3 model/generate_cases.py

# Continuous integration: function checks, the flow through placement, the floorplan check and the early sign-off
ci: ci-function check-reset check-reset-fails ci-flow ci-flow-fails place check-floorplan check-floorplan-fails ci-early

ci-function:
	signoff run signoff/str.toml --only lock,design,bench,coverage,mutants --out build/ci/function -j 6
	signoff run signoff/str_eco.toml --only lock,design --out build/ci/eco -j 6

ci-early: $(FLOW)/4_place.odb
	signoff run signoff/str.toml --early $(FLOW)/4_place.odb --out build/ci/early -j 4
