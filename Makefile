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
timing_scripts = flow/scripts/corners.tcl flow/scripts/constraints.tcl flow/scripts/wire_rc.tcl
place_inputs = $(HASH)/pdn.sha1 flow/scripts/wire_rc.tcl flow/scripts/place.tcl flow/scripts/place_repair.tcl flow/scripts/sram_pins.tcl flow/scripts/stitch.tcl flow/scripts/check_supplies.tcl flow/scripts/constraints.tcl
cts_inputs = $(HASH)/place.sha1 flow/scripts/cts.tcl flow/scripts/clock_tree.tcl flow/scripts/tree_slews.tcl flow/scripts/sram_clock.tcl \
  flow/scripts/clock_report.tcl flow/scripts/tree_power.tcl $(timing_scripts)
grt_inputs = $(HASH)/cts.sha1 flow/scripts/grt.tcl flow/scripts/tree_power.tcl $(timing_scripts)
route_inputs = $(HASH)/grt.sha1 flow/scripts/drt.tcl
eco_inputs = $(HASH)/route.sha1 flow/scripts/eco.tcl flow/scripts/eco_best.py flow/scripts/extract.tcl flow/scripts/final_timing.tcl flow/scripts/check_supplies.tcl $(timing_scripts)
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

# The narrow revision stitches the base's scan chains in their order, because
# sign-off's frozen logic check holds every register's inputs, the scan
# inputs too: with chains stitched by its own placement (ffddfba), signoff-6's
# narrow layout failed it on 8,263 registers. The base's order crosses the
# narrow placement (1.29 M um of scan wiring in signoff-5, against 0.72 M
# in the base); NARROW_CHAIN_ORDER=own stitches by the narrow's own flops
# for experiments only. With the base's order, the narrow placement reruns
# when that order changes, and the base's placement is brought up to date
# first; BASE_PLACED=1 skips that where the base was just placed.
NARROW_CHAIN_ORDER ?= base
ifeq ($(REVISION)-$(NARROW_CHAIN_ORDER),narrow-base)
SCAN_CHAINS := $(BASE_BUILD_DIR)/reports/scan_chains.txt
place_inputs += $(SCAN_CHAINS)
$(HASH)/place.sha1: $(SCAN_CHAINS)
$(SCAN_CHAINS): $(if $(BASE_PLACED),,FORCE)
	$(MAKE) REVISION=base BUILD_DIR=$(BASE_BUILD_DIR) place
else
SCAN_CHAINS :=
endif
export SCAN_CHAINS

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
	TREE_POWER_STAGE=6_cts $(OPENROAD) flow/scripts/tree_power.tcl 2>&1 | tee $(LOGS)/6_tree_power.log | $(call show,tree_power)

$(BUILD_DIR)/7_grt.odb: $(BUILD_DIR)/6_cts.odb $(HASH)/grt.sha1
	$(OPENROAD) flow/scripts/grt.tcl 2>&1 | tee $(LOGS)/7_grt.log | $(call show,grt)
	$(call check_matches,$(LOGS)/7_grt.log)
	TREE_POWER_STAGE=7_grt $(OPENROAD) flow/scripts/tree_power.tcl 2>&1 | tee $(LOGS)/7_tree_power.log | $(call show,tree_power)

# Route and repair antennas
$(BUILD_DIR)/8_route.odb: $(BUILD_DIR)/7_grt.odb $(HASH)/route.sha1
	$(OPENROAD) flow/scripts/drt.tcl 2>&1 | tee $(LOGS)/8_route.log | $(call show,drt)

# Repair timing on the extracted wires in rounds, each on the wires that the
# round before routed, until nothing is missed, a round gains nothing or
# ECO_ROUNDS have run. Then write the final database and DEF from the round
# whose extracted layout misses least (eco_best.py). A round after the first
# that fails ends the loop, and the choice is made among the layouts that
# the rounds before it measured.
ECO_ROUNDS ?= 5

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/8_route.odb $(HASH)/eco.sha1
	@input=$(BUILD_DIR)/8_route; round=1; \
	while :; do \
	  EXTRACT_ODB=$$input.odb EXTRACT_STEM=$$input \
	    $(OPENROAD) flow/scripts/extract.tcl 2>&1 | tee $(LOGS)/9_extract_$$round.log | $(call show,extract) || exit 1; \
	  if ! ECO_INPUT=$$input ECO_OUTPUT=$(BUILD_DIR)/eco_$$round ECO_ROUND=$$round \
	    $(OPENROAD) flow/scripts/eco.tcl 2>&1 | tee $(LOGS)/9_eco_$$round.log | $(call show,eco); then \
	    [ $$round -gt 1 ] || exit 1; \
	    echo "eco: round $$round failed, the final layout is chosen from the rounds measured"; \
	    status=failed; break; \
	  fi; \
	  if grep -E '\[WARNING STA-[0-9]+\] .* not found' $(LOGS)/9_eco_$$round.log; then \
	    echo "$(LOGS)/9_eco_$$round.log: a constraint matches nothing"; exit 1; fi; \
	  input=$(BUILD_DIR)/eco_$$round; \
	  status=$$(cat $$input.status); \
	  if [ "$$status" != repaired ] || [ $$round -ge $(ECO_ROUNDS) ]; then break; fi; \
	  round=$$((round + 1)); \
	done; \
	best=$$(python3 flow/scripts/eco_best.py $(BUILD_DIR) $$round $$status) || exit 1; \
	echo "eco: final layout $$best, after round $$round ($$status)"; \
	cp $(BUILD_DIR)/$$best.odb $(BUILD_DIR)/final.odb && cp $(BUILD_DIR)/$$best.def $(BUILD_DIR)/final.def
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

.PHONY: scan-shift reset-x reset-x-selftest measure-final gds-top-metal clock-report own-checks own-checks-selftest

scan-shift: $(BUILD_DIR)/final.odb
	flow/scripts/scan_shift_sim $(BUILD_DIR)/final.odb $(BUILD_DIR)/scan_shift $(REPORTS)/scan_shift.txt

reset-x:
	flow/scripts/reset_x_sim $(BUILD_DIR)/reset_x $(REPORTS)/reset_x.txt

# The four-state simulation fails with the resets left out, and on a copy of
# the top level whose scan_out is left undriven
RESET_X_SELFTEST := $(BUILD_DIR)/selftest/reset_x

reset-x-selftest:
	rm -rf $(RESET_X_SELFTEST)
	@mkdir -p $(RESET_X_SELFTEST)
	! flow/scripts/reset_x_sim $(RESET_X_SELFTEST)/no_reset $(RESET_X_SELFTEST)/no_reset.txt +no_reset
	grep '^FAIL reset x: a control output unknown' $(RESET_X_SELFTEST)/no_reset.txt
	sed '/^  assign scan_out = 8.d0;$$/d' rtl/fonyod_mep.v > $(RESET_X_SELFTEST)/fonyod_mep.v
	! cmp -s rtl/fonyod_mep.v $(RESET_X_SELFTEST)/fonyod_mep.v
	! RESET_X_REPLACE=rtl/fonyod_mep.v=$(RESET_X_SELFTEST)/fonyod_mep.v \
	  flow/scripts/reset_x_sim $(RESET_X_SELFTEST)/scan_out $(RESET_X_SELFTEST)/scan_out.txt
	grep '^FAIL reset x: scan_out not 0' $(RESET_X_SELFTEST)/scan_out.txt
	@echo "selftest: reset-x fails with the resets left out and with scan_out undriven"

measure-final: $(BUILD_DIR)/final.gds
	$(OPENROAD) flow/scripts/measure_final.tcl 2>&1 | tee $(LOGS)/measure_final.log | $(call show,PASS [^:]*|FAIL [^:]*|measure)

# Read TopMetal2 in the GDS apart from the database measurements, so that a
# failure there cannot leave this check unrun
gds-top-metal: $(BUILD_DIR)/final.gds
	klayout -zz -rd gds_file=$(BUILD_DIR)/final.gds -rd report_file=$(REPORTS)/final_gds.txt -r flow/scripts/gds_top_metal.py

# Report clock insertion delay, skew and slew of the final layout, one corner
# a session. The sign-off command judges the slew at the register clock pins.
CLOCK_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

clock-report: $(BUILD_DIR)/final.odb
	@status=0; \
	for corner in $(CLOCK_CORNERS); do \
	  CLOCK_CORNER=$$corner $(OPENROAD) flow/scripts/final_clocks.tcl 2>&1 | tee $(LOGS)/final_clocks_$$corner.log | \
	    $(call show,clocks) || status=1; \
	done; \
	exit $$status

# Sum the power of the sign-off run by instance class. It reads the run's
# instance list as it stands and builds none.
POWER_LIST ?= $(SIGNOFF_OUT)/$(DESIGN)$(if $(filter narrow,$(REVISION)),_narrow,)/power/instances.tsv
POWER_DAMAGED := $(BUILD_DIR)/selftest/power
# Limits in mW for the clock tree buffers and the whole block
POWER_TREE_LIMIT ?= 14
POWER_TOTAL_LIMIT ?= 53
power_classes = python3 flow/scripts/power_classes.py --limit-class tree_buffers=$(POWER_TREE_LIMIT) \
  --limit-total $(POWER_TOTAL_LIMIT)

.PHONY: power-classes power-classes-selftest

power-classes:
	@mkdir -p $(REPORTS)
	$(power_classes) $(POWER_LIST) --out $(REPORTS)/power_classes.txt

# Show the sums failing on a list with an instance of a foreign cell and on
# one without its switching column
power-classes-selftest:
	@mkdir -p $(POWER_DAMAGED)
	awk '{ print } END { print "foreign_1\tforeign_cell\t1e-9\t1e-9\t1e-12\t2.001e-9" }' \
	  $(POWER_LIST) > $(POWER_DAMAGED)/unclassed.tsv
	! $(power_classes) $(POWER_DAMAGED)/unclassed.tsv > $(POWER_DAMAGED)/unclassed.log
	grep '^FAIL class: foreign_1 foreign_cell fits no class' $(POWER_DAMAGED)/unclassed.log
	sed '1s/\tswitching_w\t/\tswitching\t/' $(POWER_LIST) > $(POWER_DAMAGED)/no_switching.tsv
	! $(power_classes) $(POWER_DAMAGED)/no_switching.tsv > $(POWER_DAMAGED)/no_switching.log
	grep '^FAIL column: .* has no column switching_w' $(POWER_DAMAGED)/no_switching.log
	@echo "selftest: power-classes fails on an unclassed instance and on a missing column"

own-checks: scan-shift reset-x measure-final gds-top-metal clock-report

# Show each own check failing on a damaged input. The narrow revision has
# no strip to put a macro in, so its outline is widened back instead.
MEASURE_CASE := tests/cases/$(if $(filter narrow,$(REVISION)),narrow_base_width,floorplan_macro_in_strip).tcl

own-checks-selftest: $(BUILD_DIR)/final.gds reset-x-selftest
	@mkdir -p $(BUILD_DIR)/selftest
	! flow/scripts/scan_shift_sim $(BUILD_DIR)/final.odb $(BUILD_DIR)/selftest/scan_shift \
	  $(BUILD_DIR)/selftest/scan_shift.txt --cut-chain
	grep -q '^FAIL scan chain' $(BUILD_DIR)/selftest/scan_shift.txt
	MEASURE_DAMAGE=$(MEASURE_CASE) MEASURE_REPORT=$(BUILD_DIR)/selftest/final_measure.txt \
	  $(OPENROAD) flow/scripts/measure_final.tcl > $(BUILD_DIR)/selftest/final_measure.log 2>&1 || true
	grep "^FAIL $$(sed -n 's/^# Fails: //p' $(MEASURE_CASE)):" $(BUILD_DIR)/selftest/final_measure.txt
	! klayout -zz -rd gds_file=$(BUILD_DIR)/final.gds -rd report_file=$(BUILD_DIR)/selftest/final_gds.txt \
	  -rd add_shape=1 -r flow/scripts/gds_top_metal.py
	@echo "selftest: every own check fails on its damaged input"

# Account for the cell area of every stage. It reads the databases as they
# stand and builds none, so that it can run on another run's build folder.
AREA_REPORT ?= $(REPORTS)/area_account.txt

.PHONY: area-account

area-account:
	@mkdir -p $(dir $(AREA_REPORT))
	AREA_REPORT=$(AREA_REPORT) $(OPENROAD) flow/scripts/area_account.tcl

clean-flow:
	rm -rf $(BUILD_DIR)

# Pin lists and outlines of both revisions from their routed databases, and
# their comparison. PINS_STAGE=2_floorplan compares the floorplans instead.
PINS_STAGE ?= final
pin_list = $(1)/pins/$(PINS_STAGE)/$(DESIGN)_pins.csv
BASE_PINS := $(call pin_list,$(BASE_BUILD_DIR))
NARROW_PINS := $(call pin_list,$(NARROW_BUILD_DIR))
compare_pins = python3 flow/scripts/compare_pins.py --base-outline $(BASE_PINS:_pins.csv=_outline.csv) \
  --narrow-outline $(NARROW_PINS:_pins.csv=_outline.csv) $(BASE_PINS)

.PHONY: compare-pins compare-pins-selftest

$(BASE_PINS) $(NARROW_PINS): %/pins/$(PINS_STAGE)/$(DESIGN)_pins.csv: %/$(PINS_STAGE).odb flow/scripts/view_pins.tcl
	@mkdir -p $(@D) $*/logs
	VIEWS_DB=$< VIEWS_DIR=$(@D) PINS_OUTLINE=$(@D)/$(DESIGN)_outline.csv \
	  $(OPENROAD) flow/scripts/view_pins.tcl 2>&1 | tee $*/logs/pins_$(PINS_STAGE).log | $(call show,pins)

compare-pins: $(BASE_PINS) $(NARROW_PINS)
	$(compare_pins) $(NARROW_PINS)

# Show the comparison failing on a narrow list with one north pin moved by a
# Metal2 track, one with the two lowest east pins swapped, and one with the
# east pins a site further west than the strip
PINS_DAMAGED := $(NARROW_BUILD_DIR)/selftest/pins

compare-pins-selftest: $(BASE_PINS) $(NARROW_PINS)
	@mkdir -p $(PINS_DAMAGED)
	awk -F, -v OFS=, '$$3 == "north" && !moved { $$5 = sprintf("%.4f", $$5 + 0.48); moved = 1 } { print }' \
	  $(NARROW_PINS) > $(PINS_DAMAGED)/north_moved.csv
	! $(compare_pins) $(PINS_DAMAGED)/north_moved.csv > $(PINS_DAMAGED)/north_moved.log
	grep '^FAIL north pins:' $(PINS_DAMAGED)/north_moved.log
	awk -F, '$$3 == "east" && !seen { seen = 1; name = $$1; rest = substr($$0, length($$1) + 1); next } \
	  $$3 == "east" && seen == 1 { seen = 2; print $$1 rest; print name substr($$0, length($$1) + 1); next } { print }' \
	  $(NARROW_PINS) > $(PINS_DAMAGED)/east_swapped.csv
	! $(compare_pins) $(PINS_DAMAGED)/east_swapped.csv > $(PINS_DAMAGED)/east_swapped.log
	grep '^FAIL east order:' $(PINS_DAMAGED)/east_swapped.log
	awk -F, -v OFS=, '$$3 == "east" { $$5 = sprintf("%.4f", $$5 - 0.48) } { print }' \
	  $(NARROW_PINS) > $(PINS_DAMAGED)/east_shifted.csv
	! $(compare_pins) $(PINS_DAMAGED)/east_shifted.csv > $(PINS_DAMAGED)/east_shifted.log
	grep '^FAIL east pins:' $(PINS_DAMAGED)/east_shifted.log
	@echo "selftest: compare-pins fails on a moved north pin, swapped east pins and a wrong east shift"

# Sign-off command and its configuration
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_OUT := build/signoff
# Passed to both revisions' runs. --record renews runs/signoff.csv after a
# release run, where each run replaces only the rows under its own name.
SIGNOFF_FLAGS ?=

.PHONY: test ci ci-function ci-early signoff

# Continuous integration: function, flow through placement, early sign-off
test: ci

ci: ci-function ci-flow ci-early
	@echo "ci: 3 passed, 0 failed"

ci-function: unit-fft unit-fft-selftest unit-handshake unit-handshake-selftest reset-x reset-x-selftest
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants,faults -j $(THREADS) --out $(SIGNOFF_OUT)/ci-function

# FFT engine unit testbench, which holds the last stage as the top level never does
UNIT_DIR := build/units
UNIT_FFT_ENGINE ?= rtl/fft_engine.v
UNIT_FFT_OUT ?= $(UNIT_DIR)/fft_engine
UNIT_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
UNIT_FFT_FILES = tb/fft_engine_tb.sv rtl/fft_butterfly.v rtl/complex_multiplier.v rtl/twiddle_rom.v \
  rtl/clock_gate.v rtl/sram_256x32.v \
  $(UNIT_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(UNIT_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(UNIT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(UNIT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v

.PHONY: unit-fft unit-fft-selftest

unit-fft:
	@mkdir -p $(UNIT_FFT_OUT)
	python3 tb/fft_engine_vectors.py $(UNIT_FFT_OUT)/vectors.hex > $(UNIT_FFT_OUT)/vectors.log
	iverilog -g2012 -DFUNCTIONAL -s fft_engine_tb -o $(UNIT_FFT_OUT)/fft_engine_tb.vvp $(UNIT_FFT_ENGINE) $(UNIT_FFT_FILES) \
	  > $(UNIT_FFT_OUT)/compile.log 2>&1 || { cat $(UNIT_FFT_OUT)/compile.log; exit 1; }
	timeout 120 vvp -n $(UNIT_FFT_OUT)/fft_engine_tb.vvp +vectors=$(UNIT_FFT_OUT)/vectors.hex \
	  | tee $(UNIT_FFT_OUT)/fft_engine_tb.log
	tail -n 1 $(UNIT_FFT_OUT)/fft_engine_tb.log | grep -qx 'UNIT PASS'

# Engine copies in which one part ignores the hold: the whole request side,
# the sequencer, the working-bank registers, or the datapath clock gate
unit_fft_request_side := s/wire advance = ~power_hold_next;/wire advance = 1;/
unit_fft_sequencer := s/(sequence_run & advance)/(sequence_run)/
unit_fft_bank_registers := /bank_address <= 20/,/else if (advance)/s/else if (advance)/else/
unit_fft_datapath_clock := s/(gate_valid | (busy & ~power_hold))/(gate_valid | busy)/

# Run unit-fft on one damaged copy, which must fail on a reported mismatch
define unit_fft_damaged
	rm -rf $(UNIT_DIR)/selftest/$(1)
	@mkdir -p $(UNIT_DIR)/selftest/$(1)
	sed '$(unit_fft_$(1))' rtl/fft_engine.v > $(UNIT_DIR)/selftest/$(1)/fft_engine.v
	! cmp -s rtl/fft_engine.v $(UNIT_DIR)/selftest/$(1)/fft_engine.v
	! $(MAKE) --no-print-directory unit-fft UNIT_FFT_ENGINE=$(UNIT_DIR)/selftest/$(1)/fft_engine.v \
	  UNIT_FFT_OUT=$(UNIT_DIR)/selftest/$(1) > $(UNIT_DIR)/selftest/$(1)/make.log 2>&1
	grep -m 1 '^UNIT FAIL cycle' $(UNIT_DIR)/selftest/$(1)/fft_engine_tb.log
endef

unit-fft-selftest:
	$(call unit_fft_damaged,request_side)
	$(call unit_fft_damaged,sequencer)
	$(call unit_fft_damaged,bank_registers)
	$(call unit_fft_damaged,datapath_clock)
	@echo "selftest: unit-fft fails on every engine copy that ignores the hold"

# Handshake unit testbench, which watches both held words from inside the top level while resets
# meet their requests
UNIT_SETTINGS_SENDER ?= rtl/settings_sender.v
UNIT_STATUS_SENDER ?= rtl/status_sender.v
UNIT_HANDSHAKE_OUT ?= $(UNIT_DIR)/handshake
UNIT_HANDSHAKE_FILES = tb/handshake_tb.sv \
  $(filter-out rtl/settings_sender.v rtl/status_sender.v,$(RTL_FILES)) $(UNIT_SETTINGS_SENDER) $(UNIT_STATUS_SENDER) \
  $(UNIT_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(UNIT_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(UNIT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(UNIT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v

.PHONY: unit-handshake unit-handshake-selftest

unit-handshake:
	@mkdir -p $(UNIT_HANDSHAKE_OUT)
	iverilog -g2012 -DFUNCTIONAL -s handshake_tb -o $(UNIT_HANDSHAKE_OUT)/handshake_tb.vvp $(UNIT_HANDSHAKE_FILES) \
	  > $(UNIT_HANDSHAKE_OUT)/compile.log 2>&1 || { cat $(UNIT_HANDSHAKE_OUT)/compile.log; exit 1; }
	timeout 120 vvp -n $(UNIT_HANDSHAKE_OUT)/handshake_tb.vvp | tee $(UNIT_HANDSHAKE_OUT)/handshake_tb.log
	tail -n 1 $(UNIT_HANDSHAKE_OUT)/handshake_tb.log | grep -qx 'UNIT PASS'

# Sender copies that load their held word in reset again
unit_handshake_settings := s/assign send_taken = running & /assign send_taken = /
unit_handshake_status := s/wire load = running & /wire load = /

# Run unit-handshake with one damaged sender, which must fail on a changed held word
define unit_handshake_damaged
	rm -rf $(UNIT_DIR)/selftest/handshake_$(1)
	@mkdir -p $(UNIT_DIR)/selftest/handshake_$(1)
	sed '$(unit_handshake_$(1))' rtl/$(1)_sender.v > $(UNIT_DIR)/selftest/handshake_$(1)/$(1)_sender.v
	! cmp -s rtl/$(1)_sender.v $(UNIT_DIR)/selftest/handshake_$(1)/$(1)_sender.v
	! $(MAKE) --no-print-directory unit-handshake UNIT_$(2)_SENDER=$(UNIT_DIR)/selftest/handshake_$(1)/$(1)_sender.v \
	  UNIT_HANDSHAKE_OUT=$(UNIT_DIR)/selftest/handshake_$(1) > $(UNIT_DIR)/selftest/handshake_$(1)/make.log 2>&1
	grep -m 1 '^UNIT FAIL at .*: $(1) word changed' $(UNIT_DIR)/selftest/handshake_$(1)/handshake_tb.log
endef

unit-handshake-selftest:
	$(call unit_handshake_damaged,settings,SETTINGS)
	$(call unit_handshake_damaged,status,STATUS)
	@echo "selftest: unit-handshake fails on each sender that loads its held word in reset"

ci-early: $(BUILD_DIR)/5_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/5_place.odb -j $(THREADS) --out $(SIGNOFF_OUT)/ci-early

# Full sign-off of both revisions on their final layouts, with the project's
# own checks and the pin comparison. The base is placed first, because the
# narrow revision takes its scan chains. Then both revisions are built side
# by side, each in its own serial make, because check-views reads what views
# writes. Every part runs whatever failed before it, and the target fails at
# the end if any part failed. The sign-off configurations read the default
# build folders.
signoff_base := REVISION=base BUILD_DIR=$(BASE_BUILD_DIR) VIEWS_DB=$(BASE_BUILD_DIR)/final.odb
signoff_narrow := REVISION=narrow BUILD_DIR=$(NARROW_BUILD_DIR) VIEWS_DB=$(NARROW_BUILD_DIR)/final.odb BASE_PLACED=1
signoff_steps := final check-floorplan own-checks views check-views

.PHONY: signoff-build-base signoff-build-narrow signoff-run-base signoff-run-narrow

# Both runs write runs/signoff.csv under --record, so they then run one after
# the other, to avoid one run's rows being lost to the other's write. A failed
# base placement leaves the narrow revision without its scan chains, and
# neither revision is built further then.
signoff_run_jobs := $(if $(filter --record,$(SIGNOFF_FLAGS)),-j 1,-j 2)

signoff:
	@status=0; \
	if $(MAKE) $(signoff_base) place; then \
	  $(MAKE) -j 2 signoff-build-base signoff-build-narrow || status=1; \
	else \
	  status=1; \
	fi; \
	$(MAKE) $(signoff_run_jobs) -k signoff-run-base signoff-run-narrow || status=1; \
	$(MAKE) $(signoff_base) compare-pins || status=1; \
	$(MAKE) $(signoff_base) power-classes || status=1; \
	$(MAKE) $(signoff_narrow) power-classes || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: a part failed, see above"; fi; \
	exit $$status

signoff-build-base:
	$(MAKE) -j 1 -k $(signoff_base) $(signoff_steps)

signoff-build-narrow:
	$(MAKE) -j 1 -k $(signoff_narrow) $(signoff_steps)

signoff-run-base:
	signoff run signoff/$(DESIGN).toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(DESIGN)

signoff-run-narrow:
	signoff run signoff/$(DESIGN)_narrow.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(DESIGN)_narrow

# Hand-off views
include flow/views.mk
