# Zircon-DPD build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 4
DESIGN := zircon_dpd
DESIGN_JSON ?= design.json
BUILD_DIR ?= build/$(DESIGN)
LOG_DIR := $(BUILD_DIR)/logs
REPORT_DIR := $(BUILD_DIR)/reports

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
export THREADS BUILD_DIR RTL_FILES
export TMPDIR := /tmp

OPENROAD := openroad -no_init -exit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
GDS_CELLS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
YOSYS := yosys -c

# Inputs of each stage
COMMON := flow/setup.tcl flow/zircon_dpd/setup.tcl
SESSION := $(COMMON) flow/openroad.tcl
SYNTH_INPUTS := $(DESIGN_JSON) $(RTL_FILES) $(COMMON) flow/synth.tcl flow/synth_report.py
FLOORPLAN_INPUTS := $(SESSION) flow/floorplan.tcl flow/zircon_dpd/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/power.tcl constraints/func.sdc
SCAN_INPUTS := $(SESSION) flow/scan.tcl constraints/func.sdc
PLACE_INPUTS := $(SESSION) flow/place.tcl flow/report.tcl flow/layout_image.py constraints/func.sdc
INSERTION_INPUTS := $(SESSION) flow/insertion.tcl flow/zircon_dpd/clock.tcl constraints/func.sdc
CTS_INPUTS := $(SESSION) flow/cts.tcl flow/report.tcl flow/clock_report.tcl flow/zircon_dpd/clock.tcl constraints/func.sdc
ORDER_INPUTS := $(SESSION) flow/scan_order.tcl constraints/func.sdc
REPAIR_INPUTS := $(SESSION) flow/repair.tcl flow/hold_guard.tcl flow/spares.tcl flow/shift_hold.tcl flow/report.tcl flow/clock_report.tcl flow/timing_report.tcl flow/zircon_dpd/clock.tcl \
  constraints/func.sdc constraints/shift.sdc
GROUTE_INPUTS := $(SESSION) flow/global_route.tcl flow/hold_guard.tcl flow/rebalance.tcl flow/groute_shift_hold.tcl flow/report.tcl flow/clock_report.tcl \
  flow/timing_report.tcl flow/zircon_dpd/clock.tcl constraints/func.sdc constraints/shift.sdc
ROUTE_INPUTS := $(SESSION) flow/route.tcl constraints/func.sdc
ECO_INPUTS := $(SESSION) flow/extract.tcl flow/eco.tcl flow/eco_floors.tcl flow/eco_route.tcl flow/hold_guard.tcl flow/report.tcl flow/timing_report.tcl \
  constraints/func.sdc constraints/shift.sdc
FINAL_INPUTS := $(SESSION) flow/final.tcl flow/report.tcl flow/clock_report.tcl flow/timing_report.tcl flow/layout_image.py flow/zircon_dpd/clock.tcl constraints/func.sdc
GDS_INPUTS := flow/gds.py
VIEWS_INPUTS := $(SESSION) flow/views.tcl scripts/check_hold_repair.tcl constraints/func.sdc constraints/shift.sdc

# Scan chains ordered by clock leaf after the tree
# On by default since release 1.1. Run 013 routed it with shift repair that freed scan_en: hold cells 6.03%
# of cell area against release 1.0's 8.69%. SCAN_ORDER=0 keeps the chains as the scan stage stitched them.
SCAN_ORDER ?= 1
ORDERED := $(filter 1,$(SCAN_ORDER))
REPAIR_FROM := $(if $(ORDERED),5_order,5_cts)
SCAN_CHAINS_LIST := $(if $(ORDERED),scan_chains_ordered.txt,scan_chains.txt)

.PHONY: all synth floorplan scan place cts order repair groute route eco final gds views signoff signoff_built sources size_die check_floorplan check_floorplan_fails early clean FORCE

all: place

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
scan: $(BUILD_DIR)/3_scan.odb
place: $(BUILD_DIR)/4_place.odb $(REPORT_DIR)/clock_insertion.txt
cts: $(BUILD_DIR)/5_cts.odb
order: $(BUILD_DIR)/5_order.odb
repair: $(BUILD_DIR)/6_repair.odb
groute: $(BUILD_DIR)/7_groute.odb
route: $(BUILD_DIR)/8_route.odb
eco: $(BUILD_DIR)/9_eco.odb
final: $(BUILD_DIR)/final.odb
gds: $(BUILD_DIR)/final.gds
views: $(BUILD_DIR)/views/zircon_dpd.lef

# Stage hashes
# A stage runs again only when the hash of its inputs' contents changes: the previous stage's output, its
# scripts and its settings. A stage that writes the same output again leaves the later stages alone.
define stage_hash
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	@sha256sum $(1) | sha256sum | cut -d ' ' -f 1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

$(BUILD_DIR)/1_synth.sha: FORCE
	$(call stage_hash,$(SYNTH_INPUTS))

$(BUILD_DIR)/2_floorplan.sha: $(BUILD_DIR)/synth.v FORCE
	$(call stage_hash,$< $(FLOORPLAN_INPUTS))

$(BUILD_DIR)/3_scan.sha: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call stage_hash,$< $(SCAN_INPUTS))

$(BUILD_DIR)/4_place.sha: $(BUILD_DIR)/3_scan.odb FORCE
	$(call stage_hash,$< $(PLACE_INPUTS))

$(BUILD_DIR)/4_insertion.sha: $(BUILD_DIR)/4_place.odb FORCE
	$(call stage_hash,$< $(INSERTION_INPUTS))

$(BUILD_DIR)/5_cts.sha: $(BUILD_DIR)/4_place.odb FORCE
	$(call stage_hash,$< $(CTS_INPUTS))

$(BUILD_DIR)/5_order.sha: $(BUILD_DIR)/5_cts.odb FORCE
	$(call stage_hash,$< $(ORDER_INPUTS))

$(BUILD_DIR)/6_repair.sha: $(BUILD_DIR)/$(REPAIR_FROM).odb FORCE
	$(call stage_hash,$< $(REPAIR_INPUTS))

$(BUILD_DIR)/7_groute.sha: $(BUILD_DIR)/6_repair.odb FORCE
	$(call stage_hash,$< $(GROUTE_INPUTS))

$(BUILD_DIR)/8_route.sha: $(BUILD_DIR)/7_groute.odb FORCE
	$(call stage_hash,$< $(ROUTE_INPUTS))

$(BUILD_DIR)/9_eco.sha: $(BUILD_DIR)/8_route.odb FORCE
	$(call stage_hash,$< $(ECO_INPUTS))

$(BUILD_DIR)/final.sha: $(BUILD_DIR)/9_eco.odb FORCE
	$(call stage_hash,$< $(FINAL_INPUTS))

$(BUILD_DIR)/gds.sha: $(BUILD_DIR)/final.odb FORCE
	$(call stage_hash,$< $(BUILD_DIR)/final.def $(GDS_INPUTS))

$(BUILD_DIR)/views.sha: $(BUILD_DIR)/final.gds FORCE
	$(call stage_hash,$< $(BUILD_DIR)/final.odb $(VIEWS_INPUTS))

# Stages
$(BUILD_DIR)/synth.v: $(BUILD_DIR)/1_synth.sha
	@echo "synth: $(DESIGN) from $(DESIGN_JSON)"
	@rm -f $@
	$(YOSYS) flow/synth.tcl 2>&1 | tee $(LOG_DIR)/1_synth.log | (grep --line-buffered -E '^(ERROR|Cells per|unit|[a-z_]+ +[0-9]+ +[0-9]+|total|logic|flops|macros|area)' || true)
	@test -s $@

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/2_floorplan.sha
	@echo "floorplan: $(DESIGN)"
	@rm -f $@
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOG_DIR)/2_floorplan.log | (grep --line-buffered -E '(ERROR|^Error|^macros:|^pins:|IFP-010|TAP-000|PPL-0002|RSZ-0026|Design area)' || true)
	@test -s $@

$(BUILD_DIR)/3_scan.odb: $(BUILD_DIR)/3_scan.sha
	@echo "scan: $(DESIGN)"
	@rm -f $@
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(LOG_DIR)/3_scan.log | (grep --line-buffered -E '(ERROR|^Error|^scan:|RSZ-002)' || true)
	@test -s $@

$(BUILD_DIR)/4_place.odb: $(BUILD_DIR)/4_place.sha
	@echo "place: $(DESIGN)"
	@rm -f $@
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOG_DIR)/4_place.log | (grep --line-buffered -E '(ERROR|^Error|GPL-1001|RSZ-00|^Design area|^cells|^setup|^worst|^tns|^violations|^image|DPL-00)' || true)
	@test -s $@

$(REPORT_DIR)/clock_insertion.txt: $(BUILD_DIR)/4_insertion.sha
	@echo "insertion: $(DESIGN)"
	@rm -f $@
	$(OPENROAD) flow/insertion.tcl 2>&1 | tee $(LOG_DIR)/4_insertion.log | (grep --line-buffered -E '(ERROR|^Error|^insertion)' || true)
	@test -s $@

$(BUILD_DIR)/5_cts.odb: $(BUILD_DIR)/5_cts.sha
	@echo "cts: $(DESIGN)"
	@rm -f $@
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOG_DIR)/5_cts.log | (grep --line-buffered -E '(ERROR|^Error|^cts:|^clock:|^sram:|^Design area|^cells|^setup|^worst|^tns|^violations|DPL-00)' || true)
	@test -s $@

$(BUILD_DIR)/5_order.odb: $(BUILD_DIR)/5_order.sha
	@echo "order: $(DESIGN)"
	@rm -f $@
	$(OPENROAD) flow/scan_order.tcl 2>&1 | tee $(LOG_DIR)/5_order.log | (grep --line-buffered -E '(ERROR|^Error|^scan_order:)' || true)
	@test -s $@

$(BUILD_DIR)/6_repair.odb: $(BUILD_DIR)/6_repair.sha
	@echo "repair: $(DESIGN)"
	@rm -f $@
	@rm -f $(BUILD_DIR)/6_repair_func.odb
	REPAIR_FROM=$(REPAIR_FROM) $(OPENROAD) flow/repair.tcl 2>&1 | tee $(LOG_DIR)/6_repair.log | (grep --line-buffered -E '(ERROR|^Error|^spares:|^clock:|^sram:|^hold:|^timing:|^Design area|^cells|^setup|^worst|^tns|^violations|RSZ-00(3|4|5|6)|DPL-00)' || true)
	@test -s $(BUILD_DIR)/6_repair_func.odb
	$(OPENROAD) flow/shift_hold.tcl 2>&1 | tee $(LOG_DIR)/6_shift_hold.log | (grep --line-buffered -E '(ERROR|^Error|^shift_hold:|^timing:|RSZ-00(3|4|5|6)|DPL-00)' || true)
	@test -s $@

$(BUILD_DIR)/7_groute.odb: $(BUILD_DIR)/7_groute.sha
	@echo "groute: $(DESIGN)"
	@rm -f $@ $(BUILD_DIR)/7_groute_func.odb
	$(OPENROAD) flow/global_route.tcl 2>&1 | tee $(LOG_DIR)/7_groute.log | (grep --line-buffered -E '(ERROR|^Error|^groute:|^rebalance:|^clock:|^sram:|^timing:|GRT-0(018|096|101|103|111|115|116|118|119|228)|^Total|^Design area|^cells|^setup|^worst|^tns|^violations|DPL-00)' || true)
	@test -s $(BUILD_DIR)/7_groute_func.odb
	$(OPENROAD) flow/groute_shift_hold.tcl 2>&1 | tee $(LOG_DIR)/7_groute_shift_hold.log | (grep --line-buffered -E '(ERROR|^Error|^groute_shift_hold:|^timing:|GRT-0(018|096|101|103|111|115|116|118|119|228)|RSZ-00(3|4|5|6)|DPL-00)' || true)
	@test -s $@

$(BUILD_DIR)/8_route.odb: $(BUILD_DIR)/8_route.sha
	@echo "route: $(DESIGN)"
	@rm -f $@
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(LOG_DIR)/8_route.log | (grep --line-buffered -E '(ERROR|^Error|^route:|DRT-0195|DRT-0199|Number of violations|elapsed time)' || true)
	@test -s $@

# Timing repair on the routed wires, from a SPEF written in a session of its own
$(BUILD_DIR)/9_eco.odb: $(BUILD_DIR)/9_eco.sha
	@echo "eco: $(DESIGN)"
	@rm -f $@
	EXTRACT_DB=$(BUILD_DIR)/8_route.odb EXTRACT_SPEF=$(BUILD_DIR)/eco_before.spef $(OPENROAD) flow/extract.tcl 2>&1 | \
	  tee $(LOG_DIR)/9_extract.log | (grep --line-buffered -E '(ERROR|^Error|^extract:)' || true)
	@rm -f $(BUILD_DIR)/9_eco_unrouted.odb $(BUILD_DIR)/eco_strip_nets.txt
	ECO_MODE=func $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOG_DIR)/9_eco.log | \
	  (grep --line-buffered -E '(ERROR|^Error|^eco:|^timing:|^Design area|^cells|^setup|^worst|^tns|^violations|RSZ-00(3|4|5|6)|DPL-00)' || true)
	@test -s $(BUILD_DIR)/9_eco_unrouted.odb
	for corner in ss tt ff; do \
	  ECO_MODE=shift ECO_CORNER=$$corner $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOG_DIR)/9_eco_shift_$$corner.log | \
	    (grep --line-buffered -E '(ERROR|^Error|^eco:|^ports:|^timing:|^Design area|^cells|^setup|^worst|^tns|^violations|RSZ-00(3|4|5|6)|DPL-00)' || true) || exit 1; \
	done
	@test -s $(BUILD_DIR)/9_eco_unrouted.odb
	@# Each routing attempt is a session of its own; one that stops on a pin without access point lists its net
	@# for the next and leaves no database.
	for attempt in 1 2 3 4; do \
	  $(OPENROAD) flow/eco_route.tcl 2>&1 | tee $(LOG_DIR)/9_eco_route_$$attempt.log | \
	    (grep --line-buffered -E '(ERROR|^Error|^eco:|^eco_route:|^timing:|^violations)' || true); \
	  test -s $@ && break; \
	  grep -q '^eco_route: attempt stopped' $(LOG_DIR)/9_eco_route_$$attempt.log || break; \
	done
	@test -s $@

# The final database, DEF, netlist and SPEF come from one session
$(BUILD_DIR)/final.odb: $(BUILD_DIR)/final.sha
	@echo "final: $(DESIGN)"
	@rm -f $@ $(BUILD_DIR)/final.def $(BUILD_DIR)/final.v $(BUILD_DIR)/final.spef
	$(OPENROAD) flow/final.tcl 2>&1 | tee $(LOG_DIR)/final.log | (grep --line-buffered -E '(ERROR|^Error|^clock:|^sram:|^hold:|^timing:|^image|^Design area|^cells|^setup|^worst|^tns|^violations|DPL-00)' || true)
	@test -s $@ && test -s $(BUILD_DIR)/final.spef

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/gds.sha
	@echo "gds: $(DESIGN)"
	@rm -f $@
	klayout -zz -r flow/gds.py -rd design_name=$(DESIGN) -rd def_file=$(BUILD_DIR)/final.def \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(GDS_LEFS)" -rd gds_files="$(GDS_CELLS)" \
	  -rd empty_cells='fakeram.*' -rd gds_file=$@ 2>&1 | tee $(LOG_DIR)/gds.log | (grep --line-buffered -E '(ERROR|^gds:)' || true)
	@test -s $@

# One session per corner and per mode
$(BUILD_DIR)/views/zircon_dpd.lef: $(BUILD_DIR)/views.sha
	@echo "views: $(DESIGN)"
	@rm -rf $(BUILD_DIR)/views
	$(MAKE) check_hold_repair || echo "views: the hold report records a miss"
	for step in ss tt ff shift func paths_func_ss paths_func_tt paths_func_ff paths_shift_ss paths_shift_tt paths_shift_ff; do \
	  VIEW_STEP=$$step $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOG_DIR)/views_$$step.log | (grep --line-buffered -E '(ERROR|^Error|^views:)' || true); \
	done
	@test -s $@ && ls $(BUILD_DIR)/views

# Full sign-off from a clean build
# Every stage is built again, then the sign-off command and each of the project's check targets run. All of
# them run even after a failure, and the target fails if any did.
CHECK_TARGETS = $(shell sed -n 's/^\(check_[a-z0-9_]*\):.*/\1/p' Makefile)

# SIGNOFF_ARGS=--record renews runs/signoff.csv, which is then committed.
SIGNOFF_ARGS ?=
signoff:
	rm -rf $(BUILD_DIR)
	$(MAKE) signoff_built

# The same on what is built, each stage made again only where its inputs changed
signoff_built:
	$(MAKE) views
	status=0; \
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_ARGS) 2>&1 | tee $(LOG_DIR)/signoff.log || status=1; \
	for target in $(CHECK_TARGETS); do \
	  echo "signoff: make $$target"; \
	  $(MAKE) $$target || { echo "signoff: $$target failed"; status=1; }; \
	done; \
	exit $$status

# Supply feed points of the sign-off configuration, written from the floorplan and committed
sources: $(BUILD_DIR)/2_floorplan.odb
	BUILD_DIR=$(BUILD_DIR) THREADS=1 $(OPENROAD) flow/power_sources.tcl 2>&1 | tee $(LOG_DIR)/sources.log | grep -E '^(power_sources|Error)'
	git diff --stat signoff/$(DESIGN).sources.toml

# Die size from the synthesized area
size_die: $(BUILD_DIR)/synth.v
	python3 flow/size_die.py $(REPORT_DIR)/synth_stat.json $(DESIGN)

# Floorplan and scan targets
# The floorplan part reads the placed design. The scan part reads the newest database, each one paired with the
# chain list of its stage, since repair adds the spare flops and the order stage restitches the chains.
CHECK := FLOORPLAN_DB=$(BUILD_DIR)/2_floorplan.odb
SCAN_CHAIN_DBS := $(BUILD_DIR)/final.odb $(REPORT_DIR)/$(SCAN_CHAINS_LIST) $(BUILD_DIR)/6_repair.odb $(REPORT_DIR)/$(SCAN_CHAINS_LIST) \
  $(BUILD_DIR)/$(REPAIR_FROM).odb $(REPORT_DIR)/$(SCAN_CHAINS_LIST) $(if $(ORDERED),$(BUILD_DIR)/5_cts.odb $(REPORT_DIR)/scan_chains.txt) \
  $(BUILD_DIR)/4_place.odb $(REPORT_DIR)/scan_chains.txt

# The scan part runs even when the floorplan part fails.
check_floorplan: $(BUILD_DIR)/4_place.odb
	$(CHECK) PLACED_DB=$(BUILD_DIR)/4_place.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOG_DIR)/check_floorplan.log | \
	  grep -E '^(PASS|FAIL|check_floorplan)'; status=$$?; \
	  CHECK_PART=scan SCAN_CHAIN_DBS="$(SCAN_CHAIN_DBS)" $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | \
	  tee $(LOG_DIR)/check_floorplan_scan.log | grep -E '^(PASS|FAIL|check_floorplan)' && test $$status -eq 0

# Show that the check fails on a placed design with floorplan faults and on the newest database with scan faults
check_floorplan_fails: $(BUILD_DIR)/4_place.odb
	SCAN_CHAIN_DBS="$(SCAN_CHAIN_DBS)" $(OPENROAD) tests/cases/floorplan_faults.tcl 2>&1 | grep '^fault:' | tee $(BUILD_DIR)/faults.txt
	$(CHECK) PLACED_DB=$(BUILD_DIR)/faults.odb $(OPENROAD) scripts/check_floorplan.tcl > $(LOG_DIR)/check_floorplan_fails.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|check_floorplan)' $(LOG_DIR)/check_floorplan_fails.log; test $$status -ne 0
	CHECK_PART=scan SCAN_CHAIN_DBS="$(BUILD_DIR)/scan_faults.odb $(BUILD_DIR)/scan_faults_chains.txt" $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(LOG_DIR)/check_floorplan_scan_fails.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|check_floorplan)' $(LOG_DIR)/check_floorplan_scan_fails.log; test $$status -ne 0
	grep -q "^FAIL keep-out cells" $(LOG_DIR)/check_floorplan_fails.log
	grep -q "^FAIL orientation" $(LOG_DIR)/check_floorplan_fails.log
	grep -q "^FAIL pin side" $(LOG_DIR)/check_floorplan_fails.log
	grep -q "^FAIL scan chains" $(LOG_DIR)/check_floorplan_scan_fails.log
	grep "^FAIL unscanned flops" $(LOG_DIR)/check_floorplan_scan_fails.log | grep -q "unscanned_fault_flop"
	grep "^FAIL unscanned flops" $(LOG_DIR)/check_floorplan_scan_fails.log | grep -q "spare_99_dff"
	spare=$$(sed -n 's/^fault: spare flop \([^ ]*\) clocked from .*/\1/p' $(BUILD_DIR)/faults.txt); \
	  test -z "$$spare" || grep "^FAIL unscanned flops" $(LOG_DIR)/check_floorplan_scan_fails.log | grep -qF "$$spare"
	@echo "check_floorplan_fails: the check failed on each fault"

# Constraints and taps before routing
early: $(BUILD_DIR)/4_place.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD_DIR)/4_place.odb --out build/flow_early

clean:
	rm -rf $(BUILD_DIR)

FORCE:

# Project checks
# Each check reads what the flow has built and fails when that is missing, so none of them starts a stage.
# The clock tree and scan checks take the routed database once it exists and the latest tree stage until then.
CHECK_THREADS ?= 2
CHECK_DIR := $(BUILD_DIR)/checks
# OpenROAD runs the checks on one thread, since its timer keeps more threads busy than the count it is given.
CHECK_RUN := BUILD_DIR=$(BUILD_DIR) THREADS=1 $(OPENROAD)
CHECK_FILTER := (grep --line-buffered -vE '^(\[(INFO|WARNING) |OpenROAD |Features |This program|Components )' || true)
CLOCK_DBS := $(BUILD_DIR)/final.odb $(BUILD_DIR)/6_repair.odb $(if $(ORDERED),$(BUILD_DIR)/5_order.odb) $(BUILD_DIR)/5_cts.odb
SCAN_DBS := $(BUILD_DIR)/final.odb $(BUILD_DIR)/6_repair.odb $(BUILD_DIR)/$(REPAIR_FROM).odb $(if $(ORDERED),,$(BUILD_DIR)/4_place.odb)
SHARES_DBS := $(BUILD_DIR)/final.odb $(BUILD_DIR)/8_route.odb $(BUILD_DIR)/7_groute.odb $(BUILD_DIR)/6_repair.odb
HOLD_DB := $(BUILD_DIR)/final.odb
HOLD_VIEWS := func_ss func_tt func_ff shift_ss shift_tt shift_ff
SCAN_ARGS := --netlist $(BUILD_DIR)/final.v --chains $(REPORT_DIR)/$(SCAN_CHAINS_LIST) --threads $(CHECK_THREADS)

.PHONY: checks check_scan_shift check_reset_unknown check_clock_tree check_hold_repair check_hold_margin check_design_shares \
  check_scan_shift_fails check_reset_unknown_fails check_clock_tree_fails check_clock_tree_shift_fails check_hold_repair_fails \
  check_hold_repair_sums_fails check_hold_repair_target_fails check_hold_margin_fails check_hold_margin_shift_fails \
  check_design_shares_fails

checks: check_floorplan check_scan_shift check_reset_unknown check_clock_tree check_hold_repair check_hold_margin check_design_shares

# Time hold views three at a time, one session each, into a work folder
# $(1) views, $(2) work folder, $(3) extra settings, $(4) log name
define hold_views
	rm -rf $(2) && mkdir -p $(2) $(LOG_DIR)
	printf '%s\n' $(1) | xargs -P 3 -I {} sh -c 'HOLD_VIEW={} HOLD_WORK=$(2) $(3) $(CHECK_RUN) scripts/check_hold_margin.tcl \
	  > $(LOG_DIR)/$(4)_{}.log 2>&1; grep "^check_hold_margin" $(LOG_DIR)/$(4)_{}.log' || true
endef

check_scan_shift:
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	python3 scripts/check_scan_shift.py $(SCAN_ARGS) --odb $(SCAN_DBS) --work $(CHECK_DIR)/scan_shift \
	  --report $(REPORT_DIR)/scan_shift.txt 2>&1 | tee $(LOG_DIR)/check_scan_shift.log

check_reset_unknown:
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	python3 scripts/check_reset_unknown.py --work $(CHECK_DIR)/reset_unknown --report $(REPORT_DIR)/reset_unknown.txt 2>&1 | \
	  tee $(LOG_DIR)/check_reset_unknown.log

# The shift session reads the func session's sinks and extraction, and runs even when func fails.
check_clock_tree:
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	CLOCK_DBS="$(CLOCK_DBS)" $(CHECK_RUN) scripts/check_clock_tree.tcl 2>&1 | tee $(LOG_DIR)/check_clock_tree.log | $(CHECK_FILTER); \
	  status=$$?; \
	  CLOCK_MODE=shift $(CHECK_RUN) scripts/check_clock_tree.tcl 2>&1 | tee $(LOG_DIR)/check_clock_tree_shift.log | $(CHECK_FILTER) && \
	  test $$status -eq 0

check_hold_repair:
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	HOLD_DB=$(HOLD_DB) $(CHECK_RUN) scripts/check_hold_repair.tcl 2>&1 | tee $(LOG_DIR)/check_hold_repair.log | $(CHECK_FILTER)

check_hold_margin:
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	$(call hold_views,$(HOLD_VIEWS),$(CHECK_DIR)/hold_margin,HOLD_DB=$(HOLD_DB),check_hold_margin)
	HOLD_WORK=$(CHECK_DIR)/hold_margin HOLD_DB=$(HOLD_DB) $(CHECK_RUN) scripts/check_hold_margin.tcl 2>&1 | \
	  tee $(LOG_DIR)/check_hold_margin.log | $(CHECK_FILTER)

check_design_shares:
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	SHARES_DBS="$(SHARES_DBS)" $(CHECK_RUN) scripts/check_design_shares.tcl 2>&1 | tee $(LOG_DIR)/check_design_shares.log | $(CHECK_FILTER)

# Show that each check fails on a bad input
check_scan_shift_fails:
	@mkdir -p $(CHECK_DIR)/scan_shift_fault
	FAULT_SOURCE=$(firstword $(wildcard $(SCAN_DBS))) FAULT_NETLIST=$(CHECK_DIR)/scan_shift_fault/netlist.v \
	  $(CHECK_RUN) tests/cases/scan_shift_fault.tcl 2>&1 | grep '^fault:'
	python3 scripts/check_scan_shift.py $(SCAN_ARGS) --netlist $(CHECK_DIR)/scan_shift_fault/netlist.v --odb none \
	  --work $(CHECK_DIR)/scan_shift_fault --report $(CHECK_DIR)/scan_shift_fault/report.txt > $(LOG_DIR)/check_scan_shift_fails.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|check_scan_shift: chain)' $(LOG_DIR)/check_scan_shift_fails.log; test $$status -ne 0
	grep -q "^FAIL check_scan_shift: 7 of 8 chains flushed intact" $(LOG_DIR)/check_scan_shift_fails.log
	@echo "check_scan_shift_fails: the flush failed on the cut chain"

check_reset_unknown_fails:
	rm -rf $(CHECK_DIR)/reset_unknown_fault
	mkdir -p $(CHECK_DIR)/reset_unknown_fault/rtl $(LOG_DIR)
	cp $(RTL_FILES) $(CHECK_DIR)/reset_unknown_fault/rtl/
	sed -f tests/cases/reset_unknown_fault.sed rtl/axi_regs.sv > $(CHECK_DIR)/reset_unknown_fault/rtl/axi_regs.sv
	! cmp -s rtl/axi_regs.sv $(CHECK_DIR)/reset_unknown_fault/rtl/axi_regs.sv
	python3 scripts/check_reset_unknown.py --rtl-dir $(CHECK_DIR)/reset_unknown_fault --work $(CHECK_DIR)/reset_unknown_fault/work \
	  --report $(CHECK_DIR)/reset_unknown_fault/report.txt > $(LOG_DIR)/check_reset_unknown_fails.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|check_reset_unknown: unknown)' $(LOG_DIR)/check_reset_unknown_fails.log; test $$status -ne 0
	grep -q "unknown: s_axi_bvalid" $(LOG_DIR)/check_reset_unknown_fails.log
	@echo "check_reset_unknown_fails: the check failed on the unreset output"

check_clock_tree_fails:
	@mkdir -p $(CHECK_DIR) $(LOG_DIR)
	FAULT_SOURCE=$(firstword $(wildcard $(CLOCK_DBS))) FAULT_DB=$(CHECK_DIR)/clock_tree_fault.odb \
	  $(CHECK_RUN) tests/cases/clock_tree_fault.tcl 2>&1 | grep '^fault:' | tee $(CHECK_DIR)/clock_tree_fault.txt
	CLOCK_DBS=$(CHECK_DIR)/clock_tree_fault.odb CLOCK_WORK=$(CHECK_DIR)/clock_tree_fault CHECK_REPORT=$(CHECK_DIR)/clock_tree_fault_report.txt \
	  $(CHECK_RUN) scripts/check_clock_tree.tcl > $(LOG_DIR)/check_clock_tree_fails.log 2>&1; \
	  status=$$?; grep -E '^FAIL' $(LOG_DIR)/check_clock_tree_fails.log; test $$status -ne 0
	macro=$$(sed -n 's/^fault: three delay cells ahead of \(.*\)\/clk$$/\1/p' $(CHECK_DIR)/clock_tree_fault.txt | tr -d '\\'); \
	  grep -F "$$macro " $(CHECK_DIR)/clock_tree_fault_report.txt | grep -q ' late$$'
	@echo "check_clock_tree_fails: the check found the late SRAM clock pin"

# The same in shift with scan_en held at 1, where no clock passes a clock gate
check_clock_tree_shift_fails:
	@mkdir -p $(CHECK_DIR) $(LOG_DIR)
	CLOCK_DBS="$(CLOCK_DBS)" CLOCK_WORK=$(CHECK_DIR)/clock_tree_shift_fault CHECK_REPORT=$(CHECK_DIR)/clock_tree_shift_fault_report.txt \
	  $(CHECK_RUN) scripts/check_clock_tree.tcl > $(LOG_DIR)/check_clock_tree_shift_fails.log 2>&1 || true
	CLOCK_MODE=shift CLOCK_KEEP_SCAN_EN=1 CLOCK_WORK=$(CHECK_DIR)/clock_tree_shift_fault CHECK_REPORT=$(CHECK_DIR)/clock_tree_shift_fault_report.txt \
	  $(CHECK_RUN) scripts/check_clock_tree.tcl >> $(LOG_DIR)/check_clock_tree_shift_fails.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|sinks differ)' $(LOG_DIR)/check_clock_tree_shift_fails.log; test $$status -ne 0
	grep -q "^FAIL check_clock_tree shift: .*sinks [0-9]* of func's [0-9]*" $(LOG_DIR)/check_clock_tree_shift_fails.log
	grep -q "^sinks differ in core_clk: .* [1-9][0-9]* of func's without scan_clk" $(LOG_DIR)/check_clock_tree_shift_fails.log
	@echo "check_clock_tree_shift_fails: the check failed on the sinks that scan_clk does not reach with scan_en held"

check_hold_repair_fails:
	@mkdir -p $(CHECK_DIR) $(LOG_DIR)
	FAULT_SOURCE=$(firstword $(wildcard $(HOLD_DB) $(BUILD_DIR)/6_repair.odb)) FAULT_DB=$(CHECK_DIR)/hold_repair_fault.odb \
	  $(CHECK_RUN) tests/cases/hold_repair_fault.tcl 2>&1 | grep '^fault:'
	HOLD_DB=$(CHECK_DIR)/hold_repair_fault.odb CHECK_REPORT=$(CHECK_DIR)/hold_repair_fault_report.txt \
	  $(CHECK_RUN) scripts/check_hold_repair.tcl > $(LOG_DIR)/check_hold_repair_fails.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|unclassified)' $(LOG_DIR)/check_hold_repair_fails.log; test $$status -ne 0
	grep -q "^unclassified: hold999999 drives no endpoint" $(LOG_DIR)/check_hold_repair_fails.log
	@echo "check_hold_repair_fails: the check refused the hold buffer it could not classify"

check_hold_repair_sums_fails:
	@mkdir -p $(LOG_DIR)
	HOLD_SUMS=tests/cases/hold_repair_sums.txt $(CHECK_RUN) scripts/check_hold_repair.tcl > $(LOG_DIR)/check_hold_repair_sums_fails.log 2>&1; \
	  status=$$?; grep -E '^FAIL' $(LOG_DIR)/check_hold_repair_sums_fails.log; test $$status -ne 0
	grep -q "^FAIL check_hold_repair: class rows add up to 8974.0 cells, total says 8083" $(LOG_DIR)/check_hold_repair_sums_fails.log
	@echo "check_hold_repair_sums_fails: the check refused the report whose rows and total disagree"

# Release 1.0's report misses both targets of release 1.1
# tests/cases/hold_repair_run012.txt was written by this check on run 012's final database, with its verdict
# lines cut off.
check_hold_repair_target_fails:
	@mkdir -p $(LOG_DIR)
	HOLD_SUMS=tests/cases/hold_repair_run012.txt $(CHECK_RUN) scripts/check_hold_repair.tcl > $(LOG_DIR)/check_hold_repair_target_fails.log 2>&1; \
	  status=$$?; grep -E '^FAIL' $(LOG_DIR)/check_hold_repair_target_fails.log; test $$status -ne 0
	grep -q "^FAIL hold share: 8.69% of the cell area without spares, at most 6.0%" $(LOG_DIR)/check_hold_repair_target_fails.log
	grep -q "^FAIL scan shift: 549.58 um2, at most 274.8 um2" $(LOG_DIR)/check_hold_repair_target_fails.log
	@echo "check_hold_repair_target_fails: the check failed on both targets of release 1.0's report"

check_hold_margin_fails:
	@mkdir -p $(CHECK_DIR) $(LOG_DIR)
	FAULT_SOURCE=$(HOLD_DB) FAULT_SPEF=$(BUILD_DIR)/final.spef FAULT_DB=$(CHECK_DIR)/hold_margin_fault.odb \
	  $(CHECK_RUN) tests/cases/hold_margin_fault.tcl 2>&1 | grep '^fault:' | tee $(CHECK_DIR)/hold_margin_fault.txt
	$(call hold_views,func_ff,$(CHECK_DIR)/hold_margin_fault,HOLD_DB=$(CHECK_DIR)/hold_margin_fault.odb,check_hold_margin_fails)
	HOLD_VIEWS=func_ff HOLD_WORK=$(CHECK_DIR)/hold_margin_fault HOLD_DB=$(CHECK_DIR)/hold_margin_fault.odb \
	  CHECK_REPORT=$(CHECK_DIR)/hold_margin_fault_report.txt $(CHECK_RUN) scripts/check_hold_margin.tcl \
	  > $(LOG_DIR)/check_hold_margin_fails.log 2>&1; status=$$?; grep -E '^FAIL' $(LOG_DIR)/check_hold_margin_fails.log; test $$status -ne 0
	endpoint=$$(sed -n 's/^fault: removed .* from the path to \(.*\), hold .*$$/\1/p' $(CHECK_DIR)/hold_margin_fault.txt); \
	  test -n "$$endpoint" && grep '^FAIL check_hold_margin' $(LOG_DIR)/check_hold_margin_fails.log | grep -qF "to $$endpoint"
	@echo "check_hold_margin_fails: the check named the path that lost its hold cell"

# The same in shift, on a path into an SRAM pin, which shift timing with scan_en held at 1 does not see
check_hold_margin_shift_fails:
	@mkdir -p $(CHECK_DIR) $(LOG_DIR)
	FAULT_MODE=shift FAULT_SOURCE=$(HOLD_DB) FAULT_SPEF=$(BUILD_DIR)/final.spef FAULT_DB=$(CHECK_DIR)/hold_margin_shift_fault.odb \
	  $(CHECK_RUN) tests/cases/hold_margin_fault.tcl 2>&1 | grep '^fault:' | tee $(CHECK_DIR)/hold_margin_shift_fault.txt
	$(call hold_views,shift_ff,$(CHECK_DIR)/hold_margin_shift_fault,HOLD_DB=$(CHECK_DIR)/hold_margin_shift_fault.odb,check_hold_margin_shift_fails)
	HOLD_VIEWS=shift_ff HOLD_WORK=$(CHECK_DIR)/hold_margin_shift_fault HOLD_DB=$(CHECK_DIR)/hold_margin_shift_fault.odb \
	  CHECK_REPORT=$(CHECK_DIR)/hold_margin_shift_fault_report.txt $(CHECK_RUN) scripts/check_hold_margin.tcl \
	  > $(LOG_DIR)/check_hold_margin_shift_fails.log 2>&1; status=$$?; grep -E '^FAIL' $(LOG_DIR)/check_hold_margin_shift_fails.log; test $$status -ne 0
	endpoint=$$(sed -n 's/^fault: removed .* from the path to \(.*\), hold .*$$/\1/p' $(CHECK_DIR)/hold_margin_shift_fault.txt); \
	  test -n "$$endpoint" && grep '^FAIL check_hold_margin' $(LOG_DIR)/check_hold_margin_shift_fails.log | grep -qF "to $$endpoint"
	@echo "check_hold_margin_shift_fails: the check named the SRAM pin that lost its hold cell in shift"

check_design_shares_fails:
	@mkdir -p $(CHECK_DIR) $(LOG_DIR)
	FAULT_SOURCE=$(firstword $(wildcard $(SHARES_DBS))) FAULT_DB=$(CHECK_DIR)/design_shares_fault.odb \
	  $(CHECK_RUN) tests/cases/design_shares_fault.tcl 2>&1 | grep '^fault:'
	SHARES_DBS=$(CHECK_DIR)/design_shares_fault.odb CHECK_REPORT=$(CHECK_DIR)/design_shares_fault_report.txt \
	  $(CHECK_RUN) scripts/check_design_shares.tcl > $(LOG_DIR)/check_design_shares_fails.log 2>&1; \
	  status=$$?; grep -E '^FAIL' $(LOG_DIR)/check_design_shares_fails.log; test $$status -ne 0
	grep -q "^FAIL hold cells" $(LOG_DIR)/check_design_shares_fails.log
	grep -q "^FAIL lockup latches.*without a lockup latch" $(LOG_DIR)/check_design_shares_fails.log
	@echo "check_design_shares_fails: the check failed on the delay cells and the missing lockup latch"

# Placement gate
# The flow stops here on a constraint that matches nothing, an unconstrained endpoint, an illegal macro or a
# supply pin off its net.
.PHONY: place_gate place_gate_fails test ci
place_gate: $(BUILD_DIR)/4_place.odb
	GATE_ODB=$< $(OPENROAD) flow/place_gate.tcl 2>&1 | tee $(LOG_DIR)/place_gate.log | grep '^place_gate'

# Show that the gate fails on constraints with an unmatched name and a missing input delay
place_gate_fails: $(BUILD_DIR)/4_place.odb
	GATE_ODB=$< GATE_SDC=tests/cases/place_gate_bad.sdc $(OPENROAD) flow/place_gate.tcl > $(LOG_DIR)/place_gate_fails.log 2>&1; \
	  status=$$?; grep '^place_gate' $(LOG_DIR)/place_gate_fails.log | head -5; test $$status -ne 0
	grep -q "^place_gate: constraints that match nothing [1-9]" $(LOG_DIR)/place_gate_fails.log
	grep -q "^place_gate: unconstrained endpoints [1-9]" $(LOG_DIR)/place_gate_fails.log
	@echo "place_gate_fails: the gate failed on both faults"

# Tests on every landing: the model, the function checks of sign-off, and the flow through placement
test:
	python3 model/gen_cases.py --check
	python3 -m pytest -q tests/test_model.py
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/signoff_function

ci: test place place_gate place_gate_fails check_floorplan check_floorplan_fails early
	@echo "ci: all steps passed"
