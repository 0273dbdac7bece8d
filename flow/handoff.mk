# Chip integration: flat reports of the assembled block and the hand-off folder
# Both read the layouts in HANDOFF_SLICE_DIR and HANDOFF_TOP_DIR and never
# remake them.
HANDOFF_SLICE_DIR ?= $(SLICE_DIR)
HANDOFF_TOP_DIR ?= $(TOP_DIR)
HANDOFF_THREADS ?= 3
handoff_runs = $(PYTHON) scripts/handoff.py runs --slice-dir $(HANDOFF_SLICE_DIR) --top-dir $(HANDOFF_TOP_DIR) \
  $(if $(HANDOFF_SLICE_RUN),--slice-run $(HANDOFF_SLICE_RUN)) $(if $(HANDOFF_TOP_RUN),--top-run $(HANDOFF_TOP_RUN))

# flat reports, one sta session for each mode and corner
FLAT_REPORTS_DIR := $(BUILD)/flat_reports
flat_reports_env = FLAT_MODE=$(word 1,$(subst _, ,$(1))) FLAT_CORNER=$(word 2,$(subst _, ,$(1))) KIT=$(KIT) \
  FLAT_SLICE_NETLIST=$(HANDOFF_SLICE_DIR)/final.v FLAT_TOP_NETLIST=$(HANDOFF_TOP_DIR)/final.v \
  FLAT_SLICE_SPEF=$(HANDOFF_SLICE_DIR)/final.spef FLAT_TOP_SPEF=$(HANDOFF_TOP_DIR)/final.spef \
  FLAT_BUDGET=$(HANDOFF_SLICE_DIR)/clock_budget_$(word 2,$(subst _, ,$(1))).txt \
  FLAT_SLICE_SDC=constraints/$(SLICE).$(word 1,$(subst _, ,$(1))).sdc FLAT_REPORT_DIR=$(FLAT_REPORTS_DIR)

$(FLAT_REPORTS_DIR)/%.log: FORCE
	@mkdir -p $(@D)
	-$(call flat_reports_env,$*) sta -no_splash -threads 1 -exit scripts/flat_reports.tcl > $@ 2>&1

.PHONY: flat-reports
flat-reports: kit-libs ## flat paths, setup and hold, clock insertion and skew, slice clock and port budgets, both modes at SS and FF
	@mkdir -p $(FLAT_REPORTS_DIR)
	$(handoff_runs) > $(FLAT_REPORTS_DIR)/runs.tsv
	$(MAKE) --no-print-directory -j $(HANDOFF_THREADS) $(foreach run,$(FLAT_RUNS),$(FLAT_REPORTS_DIR)/$(run).log)
	@failed=0; for run in $(FLAT_RUNS); do \
	  log=$(FLAT_REPORTS_DIR)/$$run.log; grep -E '^flat_reports: (FAIL|note)' $$log; \
	  grep -qE '^[0-9]+ passed, 0 failed$$' $$log || { echo "flat-reports: $$run incomplete, see $$log"; failed=$$((failed + 1)); }; done; \
	  echo "flat-reports: $$(( $(words $(FLAT_RUNS)) - failed )) of $(words $(FLAT_RUNS)) written in $(FLAT_REPORTS_DIR)"; [ $$failed -eq 0 ]

# Hand-off folder
# The views stages are up to date once the main run has finished, so they
# only check their keys here. HANDOFF_VIEWS= skips them, for a folder made
# from copies of the layouts.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_VIEWS ?= slice-views top-views
check_lef_pins = $(PYTHON) scripts/check_lef_pins.py --lef $(1) --netlist $(HANDOFF_TOP_DIR)/handoff/$(TOP).v

.PHONY: handoff
handoff: $(HANDOFF_VIEWS) ## hand-off folder: GDS, LEF, Liberty, netlist, SPEF and SDC of both levels, with a manifest; checks its LEF and Liberty views
	rm -rf $(HANDOFF_DIR)
	$(PYTHON) scripts/handoff.py assemble --slice-dir $(HANDOFF_SLICE_DIR) --top-dir $(HANDOFF_TOP_DIR) --out $(HANDOFF_DIR) \
	  $(if $(HANDOFF_SLICE_RUN),--slice-run $(HANDOFF_SLICE_RUN)) $(if $(HANDOFF_TOP_RUN),--top-run $(HANDOFF_TOP_RUN))
	$(call check_lef_pins,$(HANDOFF_DIR)/$(TOP)/$(TOP).lef)
	$(MAKE) --no-print-directory check-views

# A top LEF with a pin on the wrong edge, a pin missing and VDD on M8
.PHONY: check-handoff-lef-bad
check-handoff-lef-bad: ## the LEF pin check catches a bad top LEF
	@mkdir -p $(BUILD)/handoff_check/lef_bad
	sed -f tests/cases/top_lef_bad.sed $(HANDOFF_TOP_DIR)/handoff/$(TOP).lef > $(BUILD)/handoff_check/lef_bad/$(TOP).lef
	@if $(call check_lef_pins,$(BUILD)/handoff_check/lef_bad/$(TOP).lef) > $(BUILD)/handoff_check/lef_bad/check.log 2>&1; then \
	  echo "check-handoff-lef-bad: the bad LEF passed"; exit 1; fi
	@for fault in "FAIL every port of the netlist has a pin .*reg_ack" "FAIL every pin on its edge .*det_data\[0\] (south, west expected)" \
	    "FAIL supply pin VDD on M9 only"; do \
	  grep -q "$$fault" $(BUILD)/handoff_check/lef_bad/check.log || { cat $(BUILD)/handoff_check/lef_bad/check.log; \
	    echo "check-handoff-lef-bad: missed '$$fault'"; exit 1; }; done
	@echo "check-handoff-lef-bad: all three faults caught"

# Liberty views against the timer on their own layouts, one openroad and two
# sta sessions a view, HANDOFF_THREADS views at a time
VIEWS_CHECK_DIR := $(BUILD)/handoff_check/views
check_views = $(FLOW_ENV) $(PYTHON) scripts/check_views.py --slice-dir $(HANDOFF_SLICE_DIR) --top-dir $(HANDOFF_TOP_DIR) \
  --jobs $(HANDOFF_THREADS) --work $(1) $(2) > $(1)/check.log 2>&1

.PHONY: check-views
check-views: kit-libs ## each Liberty view of the hand-off folder against the timer on its layout
	@mkdir -p $(VIEWS_CHECK_DIR)
	@$(call check_views,$(VIEWS_CHECK_DIR),$(foreach level,$(SLICE) $(TOP),$(foreach corner,SS TT FF,$(HANDOFF_DIR)/$(level)/$(level)_$(corner).lib))); \
	  status=$$?; grep -E '^check_views: (FAIL|note [a-z_]+ [A-Z]+: )|^[0-9]+ passed' $(VIEWS_CHECK_DIR)/check.log; \
	  echo "check-views: every line in $(VIEWS_CHECK_DIR)/check.log"; exit $$status

# The slice's SS view with one clock tree arc and one setup constraint changed
VIEWS_BAD_DIR := $(BUILD)/handoff_check/views_bad
.PHONY: check-views-bad
check-views-bad: kit-libs ## the view check catches a bad clock tree arc and a bad setup constraint in a slice view
	@mkdir -p $(VIEWS_BAD_DIR)/$(SLICE)
	sed -f tests/cases/slice_view_bad.sed $(HANDOFF_SLICE_DIR)/handoff/$(SLICE)_SS.lib > $(VIEWS_BAD_DIR)/$(SLICE)/$(SLICE)_SS.lib
	@if $(call check_views,$(VIEWS_BAD_DIR),$(VIEWS_BAD_DIR)/$(SLICE)/$(SLICE)_SS.lib); then \
	  echo "check-views-bad: the bad view passed"; exit 1; fi
	@for fault in "FAIL $(SLICE) SS clk max_clock_tree_path rise" "FAIL $(SLICE) SS det_data\[0\] rise setup"; do \
	  grep -q "$$fault" $(VIEWS_BAD_DIR)/check.log || { grep FAIL $(VIEWS_BAD_DIR)/check.log; \
	    echo "check-views-bad: missed '$$fault'"; exit 1; }; done
	@grep -qx '[0-9]* passed, 2 failed' $(VIEWS_BAD_DIR)/check.log || { grep FAIL $(VIEWS_BAD_DIR)/check.log; \
	  echo "check-views-bad: more than the two faults failed, so the slice's SS view is bad already"; exit 1; }
	@echo "check-views-bad: both faults caught"
