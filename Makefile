# Fonyod-MEP build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN := fonyod_mep
DESIGN_JSON ?= design.json
THREADS ?= 4
# Outline revision, each in its own build folder
REVISION ?= base
BASE_BUILD_DIR ?= build/$(DESIGN)
NARROW_BUILD_DIR ?= build/$(DESIGN)_narrow
ifeq ($(REVISION),base)
BUILD_DIR ?= $(BASE_BUILD_DIR)
else ifeq ($(REVISION),narrow)
BUILD_DIR ?= $(NARROW_BUILD_DIR)
else
$(error REVISION is base or narrow, not $(REVISION))
endif
FLOW_SDC ?= constraints/func.sdc

LOGS := $(BUILD_DIR)/logs
HASH := $(BUILD_DIR)/hash
OPENROAD := openroad -exit -no_splash -threads $(THREADS)

export BUILD_DIR THREADS FLOW_SDC REVISION
export FLOW_DIR := $(CURDIR)/flow
export RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

.PHONY: synth floorplan scan pdn place cts grt route eco gds final ci-flow check-floorplan check-floorplan-selftest clean-flow FORCE

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
scan: $(BUILD_DIR)/3_scan.odb
pdn: $(BUILD_DIR)/4_pdn.odb
place: $(BUILD_DIR)/5_place.odb
cts: $(BUILD_DIR)/6_cts.odb
grt: $(BUILD_DIR)/7_grt.odb
route: $(BUILD_DIR)/8_route.odb
eco: $(BUILD_DIR)/final.odb
gds: $(BUILD_DIR)/final.gds
final: gds

# Stage inputs, each chained to the stage before
synth_inputs = $(RTL_FILES) $(DESIGN_JSON) flow/scripts/synth.tcl
floorplan_inputs = $(HASH)/synth.sha1 flow/scripts/floorplan.tcl flow/settings.tcl $(FLOW_SDC)
scan_inputs = $(HASH)/floorplan.sha1 flow/scripts/scan.tcl
pdn_inputs = $(HASH)/scan.sha1 flow/scripts/pdn.tcl flow/scripts/check_supplies.tcl
timing_scripts = flow/scripts/corners.tcl flow/scripts/constraints.tcl
place_inputs = $(HASH)/pdn.sha1 flow/scripts/place.tcl flow/scripts/place_repair.tcl flow/scripts/stitch.tcl flow/scripts/check_supplies.tcl flow/scripts/constraints.tcl
cts_inputs = $(HASH)/place.sha1 flow/scripts/cts.tcl flow/scripts/sram_clock.tcl flow/scripts/clock_report.tcl $(timing_scripts)
grt_inputs = $(HASH)/cts.sha1 flow/scripts/grt.tcl $(timing_scripts)
route_inputs = $(HASH)/grt.sha1 flow/scripts/drt.tcl
eco_inputs = $(HASH)/route.sha1 flow/scripts/eco.tcl flow/scripts/extract.tcl flow/scripts/final_timing.tcl flow/scripts/check_supplies.tcl $(timing_scripts)
gds_inputs = $(HASH)/eco.sha1 flow/scripts/gds.py

# Rewrite a stage's stamp only when the content of its inputs changes, so
# that a stage reruns on new content and never on a new date alone
$(HASH)/%.sha1: FORCE
	@mkdir -p $(@D)
	@sha1sum $($*_inputs) | sha1sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: inputs changed"; fi

$(HASH)/floorplan.sha1: $(HASH)/synth.sha1
$(HASH)/scan.sha1: $(HASH)/floorplan.sha1
$(HASH)/pdn.sha1: $(HASH)/scan.sha1
$(HASH)/place.sha1: $(HASH)/pdn.sha1
$(HASH)/cts.sha1: $(HASH)/place.sha1
$(HASH)/grt.sha1: $(HASH)/cts.sha1
$(HASH)/route.sha1: $(HASH)/grt.sha1
$(HASH)/eco.sha1: $(HASH)/route.sha1
$(HASH)/gds.sha1: $(HASH)/eco.sha1

# Show a stage's progress lines and errors from its log
show = { grep -E '^($(1)):|ERROR|^Error|^Signal' || true; }

# Fail where a constraint matched no object
define check_matches
	@if grep -E '\[WARNING STA-[0-9]+\] .* not found' $(1); then \
	  echo "$(1): a constraint matches nothing"; exit 1; fi
endef

$(BUILD_DIR)/synth.v: $(HASH)/synth.sha1
	@mkdir -p $(LOGS)
	@echo "synth: yosys on $(words $(RTL_FILES)) files"
	yosys -q -c flow/scripts/synth.tcl -l $(LOGS)/1_synth.log
	@cat $(BUILD_DIR)/reports/synth_cells.txt

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/synth.v $(HASH)/floorplan.sha1
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/scripts/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log | $(call show,floorplan)
	$(call check_matches,$(LOGS)/2_floorplan.log)

$(BUILD_DIR)/3_scan.odb: $(BUILD_DIR)/2_floorplan.odb $(HASH)/scan.sha1
	$(OPENROAD) flow/scripts/scan.tcl 2>&1 | tee $(LOGS)/3_scan.log | $(call show,scan)
	$(call check_matches,$(LOGS)/3_scan.log)

$(BUILD_DIR)/4_pdn.odb: $(BUILD_DIR)/3_scan.odb $(HASH)/pdn.sha1
	$(OPENROAD) flow/scripts/pdn.tcl 2>&1 | tee $(LOGS)/4_pdn.log | $(call show,pdn)

$(BUILD_DIR)/5_place.odb: $(BUILD_DIR)/4_pdn.odb $(HASH)/place.sha1
	$(OPENROAD) flow/scripts/place.tcl 2>&1 | tee $(LOGS)/5_place.log | $(call show,place|stitch)
	$(call check_matches,$(LOGS)/5_place.log)
	$(OPENROAD) flow/scripts/place_repair.tcl 2>&1 | tee $(LOGS)/5_place_repair.log | $(call show,place)
	$(call check_matches,$(LOGS)/5_place_repair.log)
	klayout -zz -rd def_file=$(BUILD_DIR)/5_place.def -rd png_file=$(BUILD_DIR)/reports/place.png -r flow/scripts/image.py

$(BUILD_DIR)/6_cts.odb: $(BUILD_DIR)/5_place.odb $(HASH)/cts.sha1
	$(OPENROAD) flow/scripts/cts.tcl 2>&1 | tee $(LOGS)/6_cts.log | $(call show,cts)
	$(call check_matches,$(LOGS)/6_cts.log)

$(BUILD_DIR)/7_grt.odb: $(BUILD_DIR)/6_cts.odb $(HASH)/grt.sha1
	$(OPENROAD) flow/scripts/grt.tcl 2>&1 | tee $(LOGS)/7_grt.log | $(call show,grt)
	$(call check_matches,$(LOGS)/7_grt.log)

# Route and repair antennas
$(BUILD_DIR)/8_route.odb: $(BUILD_DIR)/7_grt.odb $(HASH)/route.sha1
	$(OPENROAD) flow/scripts/drt.tcl 2>&1 | tee $(LOGS)/8_route.log | $(call show,drt)

# Repair timing on the extracted wires, fill, and write the final database and DEF
$(BUILD_DIR)/final.odb: $(BUILD_DIR)/8_route.odb $(HASH)/eco.sha1
	EXTRACT_ODB=$(BUILD_DIR)/8_route.odb EXTRACT_STEM=$(BUILD_DIR)/8_route \
	  $(OPENROAD) flow/scripts/extract.tcl 2>&1 | tee $(LOGS)/9_extract_route.log | $(call show,extract)
	$(OPENROAD) flow/scripts/eco.tcl 2>&1 | tee $(LOGS)/9_eco.log | $(call show,eco)
	$(call check_matches,$(LOGS)/9_eco.log)
	EXTRACT_ODB=$(BUILD_DIR)/final.odb EXTRACT_STEM=$(BUILD_DIR)/final \
	  $(OPENROAD) flow/scripts/extract.tcl 2>&1 | tee $(LOGS)/9_extract_final.log | $(call show,extract)
	$(OPENROAD) flow/scripts/final_timing.tcl 2>&1 | tee $(LOGS)/9_final_timing.log | $(call show,final)

# Stream the final layout with the kit's cell and SRAM layouts
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.odb $(HASH)/gds.sha1
	klayout -zz -rd def_file=$(BUILD_DIR)/final.def -rd gds_file=$@ -rd top_name=$(DESIGN) \
	  -r flow/scripts/gds.py 2>&1 | tee $(LOGS)/10_gds.log

# Floorplan and scan targets on the placed database
check-floorplan: $(BUILD_DIR)/5_place.odb
	$(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log | $(call show,PASS [^:]*|FAIL [^:]*|check)

# Show the check failing on each deliberately damaged floorplan
FLOORPLAN_CASES := $(wildcard tests/cases/floorplan_*.tcl)
# The narrow revision has no strip to damage, and cases of its own
ifeq ($(REVISION),narrow)
FLOORPLAN_CASES := $(filter-out %_in_strip.tcl,$(FLOORPLAN_CASES)) $(wildcard tests/cases/narrow_*.tcl)
endif

check-floorplan-selftest: $(BUILD_DIR)/5_place.odb
	@mkdir -p $(BUILD_DIR)/selftest
	@for case in $(FLOORPLAN_CASES); do \
	  name=$$(basename $$case .tcl); \
	  expect=$$(sed -n 's/^# Fails: //p' $$case); \
	  CHECK_ODB=$(BUILD_DIR)/5_place.odb CHECK_DAMAGE=$$case \
	    $(OPENROAD) flow/check_floorplan.tcl > $(BUILD_DIR)/selftest/$$name.log 2>&1 && \
	    { echo "selftest: $$name passed the check"; exit 1; }; \
	  grep -q "^FAIL $$expect:" $(BUILD_DIR)/selftest/$$name.log || \
	    { echo "selftest: $$name did not fail '$$expect'"; exit 1; }; \
	  echo "selftest: $$name fails '$$expect' as it must"; \
	done

ci-flow: check-floorplan check-floorplan-selftest

# Own checks on the final layout and the RTL, beside the sign-off command
REPORTS := $(BUILD_DIR)/reports

.PHONY: scan-shift reset-x measure-final gds-top-metal own-checks own-checks-selftest

scan-shift: $(BUILD_DIR)/final.odb
	flow/scripts/scan_shift_sim $(BUILD_DIR)/final.odb $(BUILD_DIR)/scan_shift $(REPORTS)/scan_shift.txt

reset-x:
	flow/scripts/reset_x_sim $(BUILD_DIR)/reset_x $(REPORTS)/reset_x.txt

measure-final: $(BUILD_DIR)/final.gds
	$(OPENROAD) flow/scripts/measure_final.tcl 2>&1 | tee $(LOGS)/measure_final.log | $(call show,PASS [^:]*|FAIL [^:]*|measure)

# Read TopMetal2 in the GDS apart from the database measurements, so that a
# failure there cannot leave this check unrun
gds-top-metal: $(BUILD_DIR)/final.gds
	klayout -zz -rd gds_file=$(BUILD_DIR)/final.gds -rd report_file=$(REPORTS)/final_gds.txt -r flow/scripts/gds_top_metal.py

own-checks: scan-shift reset-x measure-final gds-top-metal

# Show each own check failing on a damaged input
own-checks-selftest: $(BUILD_DIR)/final.gds
	@mkdir -p $(BUILD_DIR)/selftest
	! flow/scripts/scan_shift_sim $(BUILD_DIR)/final.odb $(BUILD_DIR)/selftest/scan_shift \
	  $(BUILD_DIR)/selftest/scan_shift.txt --cut-chain
	grep -q '^FAIL scan chain' $(BUILD_DIR)/selftest/scan_shift.txt
	! flow/scripts/reset_x_sim $(BUILD_DIR)/selftest/reset_x $(BUILD_DIR)/selftest/reset_x.txt +no_reset
	MEASURE_DAMAGE=tests/cases/floorplan_macro_in_strip.tcl MEASURE_REPORT=$(BUILD_DIR)/selftest/final_measure.txt \
	  $(OPENROAD) flow/scripts/measure_final.tcl > $(BUILD_DIR)/selftest/final_measure.log 2>&1 || true
	grep -q '^FAIL east strip' $(BUILD_DIR)/selftest/final_measure.txt
	! klayout -zz -rd gds_file=$(BUILD_DIR)/final.gds -rd report_file=$(BUILD_DIR)/selftest/final_gds.txt \
	  -rd add_shape=1 -r flow/scripts/gds_top_metal.py
	@echo "selftest: every own check fails on its damaged input"

clean-flow:
	rm -rf $(BUILD_DIR)

# Pin lists of both revisions from one stage's databases, and their comparison
PINS_STAGE ?= 2_floorplan
pin_list = $(1)/pins/$(PINS_STAGE)/$(DESIGN)_pins.csv
BASE_PINS := $(call pin_list,$(BASE_BUILD_DIR))
NARROW_PINS := $(call pin_list,$(NARROW_BUILD_DIR))

.PHONY: compare-pins compare-pins-selftest

$(BASE_PINS) $(NARROW_PINS): %/pins/$(PINS_STAGE)/$(DESIGN)_pins.csv: %/$(PINS_STAGE).odb flow/scripts/view_pins.tcl
	@mkdir -p $(@D) $*/logs
	VIEWS_DB=$< VIEWS_DIR=$(@D) $(OPENROAD) flow/scripts/view_pins.tcl 2>&1 | tee $*/logs/pins_$(PINS_STAGE).log | $(call show,pins)

compare-pins: $(BASE_PINS) $(NARROW_PINS)
	python3 flow/scripts/compare_pins.py $(BASE_PINS) $(NARROW_PINS)

# Show the comparison failing on a narrow list with one north pin moved by a
# Metal2 track, and on one with the two lowest east pins swapped
PINS_DAMAGED := $(NARROW_BUILD_DIR)/selftest/pins

compare-pins-selftest: $(BASE_PINS) $(NARROW_PINS)
	@mkdir -p $(PINS_DAMAGED)
	awk -F, -v OFS=, '$$3 == "north" && !moved { $$5 = sprintf("%.4f", $$5 + 0.48); moved = 1 } { print }' \
	  $(NARROW_PINS) > $(PINS_DAMAGED)/north_moved.csv
	! python3 flow/scripts/compare_pins.py $(BASE_PINS) $(PINS_DAMAGED)/north_moved.csv > $(PINS_DAMAGED)/north_moved.log
	grep '^FAIL north pins:' $(PINS_DAMAGED)/north_moved.log
	awk -F, '$$3 == "east" && !seen { seen = 1; name = $$1; rest = substr($$0, length($$1) + 1); next } \
	  $$3 == "east" && seen == 1 { seen = 2; print $$1 rest; print name substr($$0, length($$1) + 1); next } { print }' \
	  $(NARROW_PINS) > $(PINS_DAMAGED)/east_swapped.csv
	! python3 flow/scripts/compare_pins.py $(BASE_PINS) $(PINS_DAMAGED)/east_swapped.csv > $(PINS_DAMAGED)/east_swapped.log
	grep '^FAIL east order:' $(PINS_DAMAGED)/east_swapped.log
	@echo "selftest: compare-pins fails on a moved north pin and on swapped east pins"

# Sign-off command and its configuration
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_OUT := build/signoff
# --record renews runs/signoff.csv after a release run
SIGNOFF_FLAGS ?=

.PHONY: test ci ci-function ci-early signoff

# Continuous integration: function, flow through placement, early sign-off
test: ci

ci: ci-function ci-flow ci-early
	@echo "ci: 3 passed, 0 failed"

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/ci-function

ci-early: $(BUILD_DIR)/5_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/5_place.odb -j $(THREADS) --out $(SIGNOFF_OUT)/ci-early

# Full sign-off on the final layout, with the project's own checks
signoff: final
	@status=0; \
	$(MAKE) -k check-floorplan own-checks views check-views || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(DESIGN) || status=1; \
	exit $$status

# Hand-off views
include flow/views.mk
