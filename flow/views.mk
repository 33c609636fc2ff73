# Hand-off views from the routed database

VIEWS_DIR := $(BUILD_DIR)/views
VIEWS_DB ?= $(BUILD_DIR)/final.odb
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES := func shift

export VIEWS_DIR VIEWS_DB

view_base := $(VIEWS_DIR)/$(DESIGN)
view_netlists := $(view_base).v $(view_base)_pg.v
view_spefs := $(foreach corner,$(VIEW_CORNERS),$(view_base)_$(corner).spef)
view_files := $(view_base).lef $(view_netlists) $(view_base)_pins.csv $(view_spefs) \
  $(foreach corner,$(VIEW_CORNERS),$(view_base)_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),$(view_base)_$(mode).sdc)

.PHONY: views check-views check-views-selftest

views: $(view_files)

# View inputs, the database's content among them, because VIEWS_DB can
# name a database that no stage of this build wrote
view_lef_inputs = $(VIEWS_DB) flow/scripts/view_lef.tcl
view_netlist_inputs = $(VIEWS_DB) flow/scripts/view_netlist.tcl flow/settings.tcl
view_pins_inputs = $(VIEWS_DB) flow/scripts/view_pins.tcl
view_spef_inputs = $(VIEWS_DB) flow/scripts/view_spef.tcl flow/scripts/view_corners.tcl flow/settings.tcl
view_liberty_inputs = $(VIEWS_DB) flow/scripts/view_liberty.tcl flow/scripts/view_corners.tcl flow/settings.tcl constraints/func.sdc
view_sdc_inputs = $(VIEWS_DB) flow/scripts/view_sdc.tcl flow/scripts/view_corners.tcl flow/settings.tcl $(VIEW_MODES:%=constraints/%.sdc)

$(foreach view,lef netlist pins spef liberty sdc,$(HASH)/view_$(view).sha1): $(VIEWS_DB)

$(view_base).lef: $(VIEWS_DB) $(HASH)/view_lef.sha1
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/scripts/view_lef.tcl 2>&1 | tee $(LOGS)/view_lef.log | $(call show,lef)

$(view_netlists) &: $(VIEWS_DB) $(HASH)/view_netlist.sha1
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/scripts/view_netlist.tcl 2>&1 | tee $(LOGS)/view_netlist.log | $(call show,netlist)

$(view_base)_pins.csv: $(VIEWS_DB) $(HASH)/view_pins.sha1
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/scripts/view_pins.tcl 2>&1 | tee $(LOGS)/view_pins.log | $(call show,pins)

$(view_base)_%.spef: $(VIEWS_DB) $(HASH)/view_spef.sha1
	@mkdir -p $(LOGS)
	VIEW_CORNER=$* $(OPENROAD) flow/scripts/view_spef.tcl 2>&1 | tee $(LOGS)/view_spef_$*.log | $(call show,spef)

# Time each corner's model on that corner's own parasitics
$(view_base)_%.lib: $(VIEWS_DB) $(view_base)_%.spef $(HASH)/view_liberty.sha1
	@mkdir -p $(LOGS)
	VIEW_CORNER=$* VIEW_SDC=constraints/func.sdc \
	  $(OPENROAD) flow/scripts/view_liberty.tcl 2>&1 | tee $(LOGS)/view_liberty_$*.log | $(call show,liberty)
	$(call check_matches,$(LOGS)/view_liberty_$*.log)

$(view_base)_%.sdc: $(VIEWS_DB) $(view_spefs) $(HASH)/view_sdc.sha1
	@mkdir -p $(LOGS)
	VIEW_MODE=$* VIEW_SDC=constraints/$*.sdc \
	  $(OPENROAD) flow/scripts/view_sdc.tcl 2>&1 | tee $(LOGS)/view_sdc_$*.log | $(call show,sdc)
	$(call check_matches,$(LOGS)/view_sdc_$*.log)

# Check the views that are there, without building any
check-views:
	@mkdir -p $(LOGS)
	DESIGN=$(DESIGN) $(OPENROAD) flow/scripts/check_views.tcl 2>&1 | tee $(LOGS)/check_views.log | $(call show,PASS [^:]*|FAIL [^:]*|check)

# Show the check failing on a copy of the views whose LEF lost one pin
VIEWS_DAMAGED := $(BUILD_DIR)/selftest/views

check-views-selftest: $(view_files)
	@mkdir -p $(VIEWS_DAMAGED) $(LOGS)
	@for file in $(abspath $(view_files)); do ln -sf $$file $(VIEWS_DAMAGED)/; done
	@rm -f $(VIEWS_DAMAGED)/$(DESIGN).lef
	awk '/^  PIN dwell_last$$/ { skip = 1 } !skip { print } /^  END dwell_last$$/ { skip = 0 }' \
	  $(view_base).lef > $(VIEWS_DAMAGED)/$(DESIGN).lef
	! VIEWS_DIR=$(VIEWS_DAMAGED) DESIGN=$(DESIGN) $(OPENROAD) flow/scripts/check_views.tcl > $(LOGS)/check_views_selftest.log 2>&1
	grep -q '^FAIL LEF ports: .*dwell_last' $(LOGS)/check_views_selftest.log
	@echo "selftest: check-views fails on a LEF without dwell_last"

# Port-timing figures of the Liberty views, as the list-table rows of the
# integration notes
.PHONY: view-figures
view-figures: $(foreach corner,$(VIEW_CORNERS),$(view_base)_$(corner).lib)
	python3 flow/scripts/view_figures.py $(VIEWS_DIR) $(DESIGN)
