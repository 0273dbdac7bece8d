# top targets
TOP := src_top
TOP_DIR := $(BUILD)/$(TOP)
TOP_JSON ?= designs/$(TOP).json
TOP_SETUP := flow/$(TOP)/setup.tcl
TOP_SDC := constraints/$(TOP).func.sdc constraints/$(TOP).shift.sdc
TOP_FLOW_LIB := flow/lib/kit.tcl flow/lib/check.tcl flow/lib/report.tcl
top_rtl = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_JSON))

# slice views
# The slice flow's abstract once it exists, else a placeholder of the slice's
# planned size, with its pins where the slice floorplan puts them.
SLICE_ABSTRACT := $(BUILD)/src_slice/abstract
SLICE_PLACEHOLDER := $(TOP_DIR)/slice_placeholder
SLICE_VIEWS ?= $(if $(wildcard $(SLICE_ABSTRACT)/src_slice.lef),$(SLICE_ABSTRACT),$(SLICE_PLACEHOLDER))
slice_size = $(shell sed -n 's/^set die_$(1) //p' flow/src_slice/setup.tcl)

$(SLICE_PLACEHOLDER)/placeholder.key: stage-keys
	$(call stage_key,flow/$(TOP)/slice_placeholder.py flow/src_slice/setup.tcl $(SLICE_JSON) $(slice_rtl),)

PLACEHOLDER_LIBS := $(KIT)/lib/asap7sc7p5t_SEQ_RVT_SS.lib $(MACRO_LIBS)
$(SLICE_PLACEHOLDER)/src_slice.lef: $(SLICE_PLACEHOLDER)/placeholder.key $(PLACEHOLDER_LIBS)
	$(PYTHON) flow/$(TOP)/slice_placeholder.py --design $(SLICE_JSON) --libs $(PLACEHOLDER_LIBS) \
	  --width $(call slice_size,width) --height $(call slice_size,height) --out $(@D)

# The slice's own views are only read here, never remade, so the top's
# stages don't start the slice flow.
SLICE_VIEWS_PLACEHOLDER := $(filter $(SLICE_PLACEHOLDER)/src_slice.lef,$(SLICE_VIEWS)/src_slice.lef)
TOP_ENV = $(FLOW_ENV) SLICE_VIEWS=$(SLICE_VIEWS)

# synthesis
# The slices are black boxes here, timed by their views.
TOP_SYNTH_ENV := SYNTH_DIR=$(TOP_DIR) DESIGN_JSON=$(TOP_JSON) HARD_BLOCKS=src_slice
$(TOP_DIR)/synth.key: stage-keys $(call kit_libs,SS)
	$(call stage_key,$(TOP_JSON) $(top_rtl) flow/synth.tcl $(call kit_libs,SS) $(MACRO_LIBS),$(SYNTH_ENV) $(TOP_SYNTH_ENV))

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.key
	$(SYNTH_ENV) $(TOP_SYNTH_ENV) $(YOSYS) -l $(TOP_DIR)/synth.log -c flow/synth.tcl
	cp $(TOP_DIR)/cells.csv runs/cells_$(TOP).csv

.PHONY: top-synth
top-synth: $(TOP_DIR)/synth.v ## top netlist with the slices as black boxes, cell counts in runs/

# floorplan
$(TOP_DIR)/floorplan.key: stage-keys | $(TOP_DIR)/synth.v $(SLICE_VIEWS_PLACEHOLDER)
	$(call stage_key,$(TOP_DIR)/synth.v $(SLICE_VIEWS)/src_slice.lef $(SLICE_VIEWS)/src_slice_SS.lib $(TOP_SETUP) flow/$(TOP)/floorplan.tcl flow/$(TOP)/power.tcl flow/lib/scan.tcl flow/lib/pins.tcl $(TOP_FLOW_LIB) $(TOP_SDC),$(TOP_ENV))

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.key
	$(TOP_ENV) $(OPENROAD) -log $(TOP_DIR)/floorplan.log flow/$(TOP)/floorplan.tcl

.PHONY: top-floorplan
top-floorplan: $(TOP_DIR)/floorplan.odb ## top floorplan: slice array, pins, keep-outs, taps and power grid

# placement
$(TOP_DIR)/place.key: stage-keys | $(TOP_DIR)/floorplan.odb
	$(call stage_key,$(TOP_DIR)/floorplan.odb $(SLICE_VIEWS)/src_slice_SS.lib $(TOP_SETUP) flow/$(TOP)/place.tcl $(TOP_FLOW_LIB) constraints/$(TOP).func.sdc,$(TOP_ENV))

# The top has its own placement script, with setup repair, which the slice's
# shared one leaves out.
$(TOP_DIR)/placed.odb: $(TOP_DIR)/place.key
	$(TOP_ENV) $(OPENROAD) -log $(TOP_DIR)/place.log flow/$(TOP)/place.tcl

.PHONY: top-place
top-place: $(TOP_DIR)/placed.odb ## top global and detailed placement, with placed timing at SS

# The back-end stages run beside the slice's, with threads of their own.
TOP_THREADS ?= 6
TOP_OPENROAD := openroad -no_init -no_splash -threads $(TOP_THREADS) -exit

# scan chains
$(TOP_DIR)/scan.key: stage-keys | $(TOP_DIR)/placed.odb
	$(call stage_key,$(TOP_DIR)/placed.odb $(TOP_SETUP) flow/$(TOP)/scan.tcl flow/$(TOP)/scan_lib.tcl $(TOP_FLOW_LIB),$(TOP_ENV))

$(TOP_DIR)/scan.odb: $(TOP_DIR)/scan.key
	$(TOP_ENV) $(TOP_OPENROAD) -log $(TOP_DIR)/scan.log flow/$(TOP)/scan.tcl

.PHONY: top-scan
top-scan: $(TOP_DIR)/scan.odb ## top scan chains, one on clk and one on reg_clk, stitched by location

# clock tree and timing repair
# The slice's clock budget comes with its routed views, and the top's
# registers are balanced to it. Views of a placed slice have ideal clocks
# inside, so the top is then balanced to the slice clock pins.
SLICE_BUDGET := $(if $(filter $(SLICE_ABSTRACT),$(SLICE_VIEWS)),$(wildcard $(SLICE_DIR)/clock_budget_SS.txt))
TOP_CTS_ENV = $(TOP_ENV) SLICE_BUDGET=$(SLICE_BUDGET)
$(TOP_DIR)/cts.key: stage-keys $(foreach corner,SS FF,$(call kit_libs,$(corner))) | $(TOP_DIR)/scan.odb
	$(call stage_key,$(TOP_DIR)/scan.odb $(SLICE_VIEWS)/src_slice_FF.lib $(SLICE_BUDGET) $(TOP_SETUP) flow/$(TOP)/clock.tcl flow/$(TOP)/clock_lib.tcl flow/$(TOP)/scan_lib.tcl flow/lib/two_corners.tcl $(TOP_FLOW_LIB) constraints/$(TOP).func.sdc,$(TOP_CTS_ENV))

$(TOP_DIR)/cts.odb: $(TOP_DIR)/cts.key
	$(TOP_CTS_ENV) $(TOP_OPENROAD) -log $(TOP_DIR)/cts.log flow/$(TOP)/clock.tcl
	$(call unmatched_constraints,$(TOP_DIR)/cts.log)

.PHONY: top-cts
top-cts: $(TOP_DIR)/cts.odb ## top clock tree: registers' tree, trunk and H-tree to the slices, balanced; setup and hold repair

# routing, fill and the final database
$(TOP_DIR)/route.key: stage-keys | $(TOP_DIR)/cts.odb
	$(call stage_key,$(TOP_DIR)/cts.odb $(TOP_SETUP) flow/$(TOP)/route.tcl $(TOP_FLOW_LIB) constraints/$(TOP).func.sdc,$(TOP_ENV))

$(TOP_DIR)/route.odb: $(TOP_DIR)/route.key
	$(TOP_ENV) $(TOP_OPENROAD) -log $(TOP_DIR)/route.log flow/$(TOP)/route.tcl
	$(call unmatched_constraints,$(TOP_DIR)/route.log)

$(TOP_DIR)/route.spef: $(TOP_DIR)/route.odb

# ECO on the routed database, in two rounds: slew, capacitance, hold and
# setup repair at both corners with extracted parasitics, and routing of what
# changed only. The second round repairs again on the first round's routed
# buffers.
# The slice's clock budget and constraints give its input port budgets
# (port_budgets.tcl).
ECO_DEPENDS = $(SLICE_VIEWS)/src_slice_FF.lib $(SLICE_BUDGET) $(TOP_SETUP) flow/$(TOP)/eco.tcl flow/$(TOP)/spef_merge.py flow/$(TOP)/detour.tcl flow/$(TOP)/port_budgets.tcl flow/$(TOP)/clock_lib.tcl flow/lib/two_corners.tcl $(TOP_FLOW_LIB) constraints/$(TOP).func.sdc constraints/$(SLICE).func.sdc
TOP_ECO_ENV = $(TOP_CTS_ENV)
$(TOP_DIR)/eco1.key: stage-keys $(foreach corner,SS FF,$(call kit_libs,$(corner))) | $(TOP_DIR)/route.odb
	$(call stage_key,$(TOP_DIR)/route.odb $(TOP_DIR)/route.spef $(ECO_DEPENDS),$(TOP_ECO_ENV) ECO_ROUND=1)

# A round whose detailed route stops on a pin without access point leaves a
# retry file and runs again in a fresh session, twice at most (eco.tcl). The
# second round's electrical passes each leave a pass file and run in a fresh
# session as well; eco.tcl stops the round after its third pass.
# A machine stopped during an electrical pass loses only that pass. Before
# each pass the recipe keeps the pass file and the database and SPEF that the
# pass reads under _resume names, the stage's key last. A later make whose
# key is the same starts the round again at that pass, from those files.
# Each pass reads only them, so the result is the one of an unbroken round.
# $(1): round, $(2): output name, $(3): log name
define eco_round
	rm -f $(TOP_DIR)/$(2)_retry.tcl
	@resume=$(TOP_DIR)/$(2)_resume; attempt=0; pass=0; \
	if [ -f $$resume.key ] && cmp -s $$resume.key $<; then \
	  pass=$$(sed -n 's/^set pass_number \([0-9][0-9]*\)$$/\1/p' $$resume.tcl); \
	  [ -n "$$pass" ] || { echo "ECO round $(1): no pass number in $$resume.tcl"; exit 1; }; \
	  cp $$resume.odb $(TOP_DIR)/$(2)_routed.odb && cp $$resume.spef $(TOP_DIR)/$(2)_routed.spef && \
	    cp $$resume.tcl $(TOP_DIR)/$(2)_pass.tcl || exit 1; \
	  echo "ECO round $(1): its key is the same as when electrical pass $$pass started, so the round starts again at that pass"; \
	else rm -f $$resume.key $$resume.tcl $$resume.odb $$resume.spef $(TOP_DIR)/$(2)_pass.tcl; fi; \
	while :; do \
	  log=$(TOP_DIR)/$(3); [ $$pass -eq 0 ] || log=$${log}_pass$$pass; [ $$attempt -eq 0 ] || log=$${log}_retry$$attempt; log=$$log.log; \
	  echo "ECO round $(1), pass $$pass, attempt $$attempt, log $$log"; \
	  if ECO_ROUND=$(1) ECO_PASS=$$pass ECO_ATTEMPT=$$attempt $(TOP_ECO_ENV) $(TOP_OPENROAD) -log $$log flow/$(TOP)/eco.tcl; then break; fi; \
	  if [ -f $(TOP_DIR)/$(2)_pass.tcl ] && [ $$pass -lt 3 ]; then \
	    pass=$$((pass + 1)); attempt=0; rm -f $$resume.key; \
	    cp $(TOP_DIR)/$(2)_pass.tcl $$resume.tcl && cp $(TOP_DIR)/$(2)_routed.odb $$resume.odb && \
	      cp $(TOP_DIR)/$(2)_routed.spef $$resume.spef && cp $< $$resume.key || exit 1; \
	    continue; fi; \
	  attempt=$$((attempt + 1)); \
	  if [ $$attempt -gt 2 ] || [ ! -f $(TOP_DIR)/$(2)_retry.tcl ]; then exit 1; fi; \
	done; \
	rm -f $$resume.key $$resume.tcl $$resume.odb $$resume.spef
	$(call unmatched_constraints,$(TOP_DIR)/$(3).log)
endef

$(TOP_DIR)/eco1.odb: $(TOP_DIR)/eco1.key
	$(call eco_round,1,eco1,eco1)

$(TOP_DIR)/eco1.spef: $(TOP_DIR)/eco1.odb

$(TOP_DIR)/eco.key: stage-keys $(foreach corner,SS FF,$(call kit_libs,$(corner))) | $(TOP_DIR)/eco1.odb
	$(call stage_key,$(TOP_DIR)/eco1.odb $(TOP_DIR)/eco1.spef $(ECO_DEPENDS),$(TOP_ECO_ENV) ECO_ROUND=2)

$(TOP_DIR)/final.odb: $(TOP_DIR)/eco.key
	$(call eco_round,2,final,eco)

$(TOP_DIR)/final.def $(TOP_DIR)/final.spef: $(TOP_DIR)/final.odb

.PHONY: top-route top-eco
top-route: $(TOP_DIR)/route.odb ## top global and detailed routing to M7, fill, routed database and SPEF
top-eco: $(TOP_DIR)/final.odb ## top ECO on the routed database in two rounds: slew, hold and setup repair, final database and SPEF

# GDS: the routed DEF with the kit's cells and the slice's own GDS. Until
# the slice is routed it has a LEF only, and its cell stays empty. The
# slice's LEF and GDS are only read here: as prerequisites they would start
# the slice's flow, whose rules make them. KLayout picks the format from
# the file's extension, so the part file ends in .gds.
# Its dates are cleared, as the slice's are.
SLICE_GDS := $(wildcard $(SLICE_DIR)/final.gds)
TOP_GDS_EMPTY := fake.*$(if $(SLICE_GDS),,|src_slice)
$(TOP_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt | $(TOP_DIR)/final.def
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(SLICE_CELL_LEFS) $(SLICE_VIEWS)/src_slice.lef --reference-dir $(TOP_DIR)

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.def $(TOP_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='$(TOP_GDS_EMPTY)' klayout -zz -rd design_name=$(TOP) -rd in_def=$(TOP_DIR)/final.def \
	  -rd in_files="$(SLICE_CELL_GDS) $(SLICE_GDS)" -rd seal_file="" -rd out_file=$(TOP_DIR)/final_part.gds \
	  -rd tech_file=$(TOP_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_DIR)/gds.log 2>&1 || { tail $(TOP_DIR)/gds.log; exit 1; }
	klayout -zz -rd in_file=$(TOP_DIR)/final_part.gds -rd out_file=$(TOP_DIR)/final_undated.gds -r scripts/gds_clear_dates.py
	rm $(TOP_DIR)/final_part.gds && mv $(TOP_DIR)/final_undated.gds $@

.PHONY: top-gds
top-gds: $(TOP_DIR)/final.gds ## top GDS, with the slice's GDS merged once it exists

# Hand-off views and routed timing, one openroad session a corner
TOP_CORNERS := SS TT FF
$(TOP_DIR)/views.key: stage-keys $(foreach corner,$(TOP_CORNERS),$(call kit_libs,$(corner))) | $(TOP_DIR)/final.odb $(TOP_DIR)/final.gds
	$(call stage_key,$(TOP_DIR)/final.odb $(TOP_DIR)/final.spef $(TOP_DIR)/final.gds $(foreach corner,$(TOP_CORNERS),$(SLICE_VIEWS)/src_slice_$(corner).lib) $(TOP_SETUP) flow/$(TOP)/views.tcl flow/$(TOP)/clock_lib.tcl flow/lib/kit.tcl flow/lib/view_limits.tcl flow/lib/view_arcs.tcl constraints/$(TOP).func.sdc,$(TOP_ENV))

$(TOP_DIR)/handoff/$(TOP).lef: $(TOP_DIR)/views.key
	for corner in $(TOP_CORNERS); do \
	  CORNER=$$corner $(TOP_ENV) $(TOP_OPENROAD) -log $(TOP_DIR)/views_$$corner.log flow/$(TOP)/views.tcl || exit 1; \
	done
	cp $(TOP_DIR)/final.gds $(TOP_DIR)/handoff/

.PHONY: top-views
top-views: $(TOP_DIR)/handoff/$(TOP).lef ## top hand-off views: GDS, LEF, netlist, SPEF a corner, SDC; routed timing a corner

.PHONY: top-final
top-final: top-eco top-gds top-views ## top from its placed database to GDS and hand-off views

# global route
$(TOP_DIR)/groute.key: stage-keys | $(TOP_DIR)/placed.odb
	$(call stage_key,$(TOP_DIR)/placed.odb $(TOP_SETUP) flow/$(TOP)/groute.tcl flow/$(TOP)/congestion_map.py $(TOP_FLOW_LIB) constraints/$(TOP).func.sdc,$(TOP_ENV))

# The congestion heat map is filled only in a session with the GUI, so this
# stage runs it offscreen.
$(TOP_DIR)/groute.odb: $(TOP_DIR)/groute.key
	$(TOP_ENV) QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -threads $(THREADS) \
	  -log $(TOP_DIR)/groute.log flow/$(TOP)/groute.tcl
	$(PYTHON) flow/$(TOP)/congestion_map.py $(TOP_DIR)/groute_heatmap.csv $(TOP_DIR)/groute_macros.txt \
	  $(TOP_DIR)/congestion.png

.PHONY: top-groute
top-groute: $(TOP_DIR)/groute.odb ## top global route with its congestion map

# pictures for the documents, drawn by the Python that has the klayout module
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
TOP_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(SLICE_VIEWS)/src_slice.lef
.PHONY: top-pictures
top-pictures: $(TOP_DIR)/groute.odb ## placed layout and congestion map of the top, into doc/
	$(KLAYOUT_PYTHON) flow/$(TOP)/layout_picture.py $(TOP_DIR)/placed.def doc/floorplan_top.png $(TOP_LEFS)
	cp $(TOP_DIR)/congestion.png doc/congestion_top.png

.PHONY: top-routed-picture
top-routed-picture: $(TOP_DIR)/final.def ## routed layout of the top, into doc/
	$(KLAYOUT_PYTHON) flow/$(TOP)/routed_picture.py $(TOP_DIR)/final.def doc/layout_top.png $(TOP_LEFS)

# floorplan and scan targets on both levels' placed databases
CHECK_FLOORPLAN = $(OPENROAD) scripts/check_floorplan.tcl
# CI stops the top at its floorplan, so it checks that database instead.
TOP_CHECK_STAGE ?= placed
TOP_CHECK_DB = $(TOP_DIR)/$(TOP_CHECK_STAGE).odb
.PHONY: check-floorplan
check-floorplan: $(TOP_CHECK_DB) ## floorplan and scan targets, on both levels' placed databases
	CHECK_DB=$(SLICE_DIR)/placed.odb CHECK_DESIGN=$(SLICE) $(CHECK_FLOORPLAN)
	CHECK_DB=$(TOP_CHECK_DB) CHECK_DESIGN=$(TOP) $(CHECK_FLOORPLAN)

# The check must fail on a floorplan with a turned slice, a pin on the wrong
# edge and logic in a channel, and name each fault.
.PHONY: check-floorplan-bad
check-floorplan-bad: $(TOP_CHECK_DB) ## the floorplan check catches a bad top floorplan
	@if CHECK_EDIT=tests/cases/floorplan_bad_top.tcl CHECK_DB=$(TOP_CHECK_DB) CHECK_DESIGN=$(TOP) \
	    $(CHECK_FLOORPLAN) > $(TOP_DIR)/check_floorplan_bad.log 2>&1; then \
	  echo "check-floorplan-bad: the bad floorplan passed"; exit 1; fi
	@for fault in "FAIL every pin on its edge" "FAIL 8 slices in their rows" "FAIL channels hold only buffers"; do \
	  grep -q "$$fault" $(TOP_DIR)/check_floorplan_bad.log || { echo "check-floorplan-bad: missed '$$fault'"; exit 1; }; done
	@echo "check-floorplan-bad: all three faults caught"

# continuous integration
# Each step leaves STEP.ok on success and its log beside it. CI takes the
# slice through placement and the top through its floorplan, on the
# placeholder slice, since the top's placement needs the slice's views.
CI_DIR := $(BUILD)/ci
CI_STEPS := lock slice-bench top-bench lockstep-bad read-select-bad held-request-bad acked-request-bad last-beat-bad port-reset-ack-bad late-fields-bad core-reset-write-bad idle-limit-bad skew-limit-bad slice-flow top-flow slice-early top-early floorplan floorplan-bad
ci_log = $(CI_DIR)/$(1).log

.PHONY: ci
ci: ## the CI steps, counted; fails if any step fails
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory kit-libs > $(CI_DIR)/kit.log 2>&1 || \
	  { tail -n 15 $(CI_DIR)/kit.log; echo "0 passed, 1 failed"; exit 1; }
	-@$(MAKE) --no-print-directory -k -j 4 $(foreach step,$(CI_STEPS),$(CI_DIR)/$(step).ok)
	@failed=0; for step in $(CI_STEPS); do \
	  if [ -f $(CI_DIR)/$$step.ok ]; then echo "ci: $$step passed"; \
	  else failed=$$((failed + 1)); echo "ci: $$step FAILED, last lines of $(CI_DIR)/$$step.log:"; \
	    tail -n 15 $(CI_DIR)/$$step.log 2>/dev/null | sed 's/^/  /'; fi; done; \
	  echo "$$(( $(words $(CI_STEPS)) - failed )) passed, $$failed failed"; [ $$failed -eq 0 ]

$(CI_DIR)/lock.ok:
	signoff lock > $(call ci_log,lock) 2>&1
	touch $@

$(CI_DIR)/slice-bench.ok:
	signoff run signoff/$(SLICE).toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/$(SLICE)_bench > $(call ci_log,slice-bench) 2>&1
	touch $@

$(CI_DIR)/top-bench.ok:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/$(TOP)_bench > $(call ci_log,top-bench) 2>&1
	touch $@

$(CI_DIR)/lockstep-bad.ok $(CI_DIR)/read-select-bad.ok $(CI_DIR)/held-request-bad.ok $(CI_DIR)/acked-request-bad.ok \
$(CI_DIR)/last-beat-bad.ok $(CI_DIR)/port-reset-ack-bad.ok $(CI_DIR)/late-fields-bad.ok $(CI_DIR)/core-reset-write-bad.ok \
$(CI_DIR)/idle-limit-bad.ok $(CI_DIR)/skew-limit-bad.ok: $(CI_DIR)/%-bad.ok:
	$(MAKE) --no-print-directory bench-$*-bad > $(call ci_log,$*-bad) 2>&1
	touch $@

$(CI_DIR)/slice-flow.ok:
	$(MAKE) --no-print-directory ci-slice-flow > $(call ci_log,slice-flow) 2>&1
	touch $@

$(CI_DIR)/top-flow.ok:
	$(MAKE) --no-print-directory top-floorplan > $(call ci_log,top-flow) 2>&1
	touch $@

$(CI_DIR)/slice-early.ok: $(CI_DIR)/slice-flow.ok
	signoff run signoff/$(SLICE).toml --early $(SLICE_DIR)/placed.odb > $(call ci_log,slice-early) 2>&1
	touch $@

$(CI_DIR)/top-early.ok: $(CI_DIR)/top-flow.ok
	signoff run signoff/$(TOP).toml --early $(TOP_DIR)/synth.v > $(call ci_log,top-early) 2>&1
	touch $@

$(CI_DIR)/floorplan.ok: $(CI_DIR)/slice-flow.ok $(CI_DIR)/top-flow.ok
	$(MAKE) --no-print-directory check-floorplan TOP_CHECK_STAGE=floorplan > $(call ci_log,floorplan) 2>&1
	touch $@

$(CI_DIR)/floorplan-bad.ok: $(CI_DIR)/top-flow.ok
	$(MAKE) --no-print-directory check-floorplan-bad TOP_CHECK_STAGE=floorplan > $(call ci_log,floorplan-bad) 2>&1
	touch $@
