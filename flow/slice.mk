# slice targets
SLICE := src_slice
SLICE_DIR := $(BUILD)/$(SLICE)
SLICE_JSON ?= designs/$(SLICE).json
SLICE_SETUP := flow/$(SLICE)/setup.tcl
SLICE_SDC := constraints/$(SLICE).func.sdc constraints/$(SLICE).shift.sdc
# The top runs beside the slice with threads of its own.
SLICE_THREADS ?= 6
SLICE_OPENROAD := openroad -no_init -no_splash -threads $(SLICE_THREADS) -exit
slice_rtl = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SLICE_JSON))

# kit views
$(KIT)/lib/%.lib:
	@mkdir -p $(@D)
	source=$$(ls $(PLATFORM_DIR)/lib/NLDM/$*_nldm_2*.lib* | head -1) && \
	  if [[ $$source == *.gz ]]; then gunzip -c $$source; else cat $$source; fi > $@.part && mv $@.part $@

# Each stage has a key file with the hashes of its inputs and settings. The key
# is rewritten only when that content changes, so a stage reruns when an input's
# content changes and not when a checkout touches its date.
define stage_key
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo '$(2)'; } > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

.PHONY: stage-keys
stage-keys:

# synthesis
SLICE_SYNTH_ENV := SYNTH_DIR=$(SLICE_DIR) DESIGN_JSON=$(SLICE_JSON) HARD_BLOCKS=
$(SLICE_DIR)/synth.key: stage-keys $(call kit_libs,SS)
	$(call stage_key,$(SLICE_JSON) $(slice_rtl) flow/synth.tcl $(call kit_libs,SS) $(MACRO_LIBS),$(SYNTH_ENV) $(SLICE_SYNTH_ENV))

$(SLICE_DIR)/synth.v: $(SLICE_DIR)/synth.key
	$(SYNTH_ENV) $(SLICE_SYNTH_ENV) $(YOSYS) -l $(SLICE_DIR)/synth.log -c flow/synth.tcl
	cp $(SLICE_DIR)/cells.csv runs/cells_$(SLICE).csv

.PHONY: slice-synth
slice-synth: $(SLICE_DIR)/synth.v ## slice netlist, with its cell counts in runs/

# floorplan
SLICE_FLOW_LIB := flow/lib/kit.tcl flow/lib/check.tcl flow/lib/report.tcl
$(SLICE_DIR)/floorplan.key: stage-keys | $(SLICE_DIR)/synth.v
	$(call stage_key,$(SLICE_DIR)/synth.v $(SLICE_SETUP) flow/$(SLICE)/floorplan.tcl flow/lib/scan.tcl flow/lib/pins.tcl $(SLICE_FLOW_LIB) $(SLICE_SDC),$(FLOW_ENV))

# A constraint that names nothing is only a warning in openroad, so the log is
# searched for one, and the stage's database is removed when it is found.
# STA-1111 only says that an arc of one corner's Liberty is missing from the
# other's, in the stages with both corners loaded.
UNMATCHED := WARNING STA-[0-9]+\] .*(not found|no valid objects)
define unmatched_constraints
	@if grep -E '$(UNMATCHED)' $(1) | grep -v 'STA-1111'; then echo "$(1): a constraint matches nothing"; rm -f $@; exit 1; fi
endef

$(SLICE_DIR)/floorplan.odb: $(SLICE_DIR)/floorplan.key
	$(FLOW_ENV) $(SLICE_OPENROAD) -log $(SLICE_DIR)/floorplan.log flow/$(SLICE)/floorplan.tcl
	$(call unmatched_constraints,$(SLICE_DIR)/floorplan.log)

.PHONY: slice-floorplan
slice-floorplan: $(SLICE_DIR)/floorplan.odb ## slice floorplan with macros, pins, taps and power grid

# placement
$(SLICE_DIR)/place.key: stage-keys | $(SLICE_DIR)/floorplan.odb
	$(call stage_key,$(SLICE_DIR)/floorplan.odb $(SLICE_SETUP) flow/lib/place.tcl $(SLICE_FLOW_LIB) constraints/$(SLICE).func.sdc,$(FLOW_ENV))

$(SLICE_DIR)/placed.odb: $(SLICE_DIR)/place.key
	BLOCK=$(SLICE) $(FLOW_ENV) $(SLICE_OPENROAD) -log $(SLICE_DIR)/place.log flow/lib/place.tcl
	$(call unmatched_constraints,$(SLICE_DIR)/place.log)

.PHONY: slice-place
slice-place: $(SLICE_DIR)/placed.odb ## slice global and detailed placement, with placed timing at SS

# scan chains
$(SLICE_DIR)/scan.key: stage-keys | $(SLICE_DIR)/placed.odb
	$(call stage_key,$(SLICE_DIR)/placed.odb $(SLICE_SETUP) flow/$(SLICE)/scan.tcl $(SLICE_FLOW_LIB) constraints/$(SLICE).func.sdc,$(FLOW_ENV))

$(SLICE_DIR)/scan.odb: $(SLICE_DIR)/scan.key
	$(FLOW_ENV) $(SLICE_OPENROAD) -log $(SLICE_DIR)/scan.log flow/$(SLICE)/scan.tcl
	$(call unmatched_constraints,$(SLICE_DIR)/scan.log)

.PHONY: slice-scan
slice-scan: $(SLICE_DIR)/scan.odb ## slice scan chains, two on clk, stitched by location

# clock tree and timing repair
$(SLICE_DIR)/cts.key: stage-keys $(foreach corner,SS FF,$(call kit_libs,$(corner))) | $(SLICE_DIR)/scan.odb
	$(call stage_key,$(SLICE_DIR)/scan.odb $(SLICE_SETUP) flow/$(SLICE)/clock.tcl flow/$(SLICE)/clock_lib.tcl $(SLICE_FLOW_LIB) constraints/$(SLICE).func.sdc,$(FLOW_ENV))

$(SLICE_DIR)/cts.odb: $(SLICE_DIR)/cts.key
	$(FLOW_ENV) $(SLICE_OPENROAD) -log $(SLICE_DIR)/cts.log flow/$(SLICE)/clock.tcl
	$(call unmatched_constraints,$(SLICE_DIR)/cts.log)

.PHONY: slice-cts
slice-cts: $(SLICE_DIR)/cts.odb ## slice clock tree, macro clock pins on the register tree, setup and hold repair

# routing, fill and the final database
$(SLICE_DIR)/route.key: stage-keys | $(SLICE_DIR)/cts.odb
	$(call stage_key,$(SLICE_DIR)/cts.odb $(SLICE_SETUP) flow/$(SLICE)/route.tcl flow/$(SLICE)/hold_repair.tcl flow/lib/two_corners.tcl $(SLICE_FLOW_LIB) constraints/$(SLICE).func.sdc,$(FLOW_ENV))

$(SLICE_DIR)/final.odb: $(SLICE_DIR)/route.key
	$(FLOW_ENV) $(SLICE_OPENROAD) -log $(SLICE_DIR)/route.log flow/$(SLICE)/route.tcl
	$(call unmatched_constraints,$(SLICE_DIR)/route.log)
	$(FLOW_ENV) $(SLICE_OPENROAD) -log $(SLICE_DIR)/hold_repair.log flow/$(SLICE)/hold_repair.tcl || { rm -f $@; exit 1; }
	$(call unmatched_constraints,$(SLICE_DIR)/hold_repair.log)

$(SLICE_DIR)/final.def $(SLICE_DIR)/final.spef: $(SLICE_DIR)/final.odb

.PHONY: slice-route
slice-route: $(SLICE_DIR)/final.odb ## slice global and detailed routing, fill, final database and SPEF

# GDS: the routed DEF streamed with the kit's cell layouts. The store and
# deskew macros have a LEF only, so their cells stay empty in the GDS. The
# layer file's LEF paths count from the DEF's folder, or vias are lost.
# The stream is written again with its dates cleared, so that two builds
# of one layout give the same file.
SLICE_CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEFS)
SLICE_CELL_GDS := $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(SLICE_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(SLICE_CELL_LEFS) --reference-dir $(SLICE_DIR)

$(SLICE_DIR)/final.gds: $(SLICE_DIR)/final.def $(SLICE_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(SLICE) -rd in_def=$(SLICE_DIR)/final.def \
	  -rd in_files="$(SLICE_CELL_GDS)" -rd seal_file="" -rd out_file=$(SLICE_DIR)/final_part.gds \
	  -rd tech_file=$(SLICE_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(SLICE_DIR)/gds.log 2>&1 || { tail $(SLICE_DIR)/gds.log; exit 1; }
	klayout -zz -rd in_file=$(SLICE_DIR)/final_part.gds -rd out_file=$(SLICE_DIR)/final_undated.gds -r scripts/gds_clear_dates.py
	rm $(SLICE_DIR)/final_part.gds && mv $(SLICE_DIR)/final_undated.gds $@

.PHONY: slice-gds
slice-gds: $(SLICE_DIR)/final.gds ## slice GDS

# Hand-off views, one openroad session a corner: with several corners loaded,
# every view gets the slow clock-to-output. The top reads the LEF and Liberty
# in abstract/, and handoff/ holds every view together.
SLICE_CORNERS := SS TT FF
$(SLICE_DIR)/views.key: stage-keys $(foreach corner,$(SLICE_CORNERS),$(call kit_libs,$(corner))) | $(SLICE_DIR)/final.odb $(SLICE_DIR)/final.gds
	$(call stage_key,$(SLICE_DIR)/final.odb $(SLICE_DIR)/final.spef $(SLICE_DIR)/final.gds $(SLICE_SETUP) flow/$(SLICE)/views.tcl flow/$(SLICE)/clock_lib.tcl flow/lib/kit.tcl flow/lib/view_limits.tcl flow/lib/view_arcs.tcl constraints/$(SLICE).func.sdc,$(FLOW_ENV))

$(SLICE_DIR)/abstract/$(SLICE).lef: $(SLICE_DIR)/views.key
	for corner in $(SLICE_CORNERS); do \
	  CORNER=$$corner $(FLOW_ENV) $(SLICE_OPENROAD) -log $(SLICE_DIR)/views_$$corner.log flow/$(SLICE)/views.tcl || exit 1; \
	done
	cp $(SLICE_DIR)/abstract/$(SLICE).lef $(SLICE_DIR)/handoff/
	cp $(SLICE_DIR)/final.gds $(SLICE_DIR)/handoff/$(SLICE).gds

.PHONY: slice-views slice-abstract
slice-views: $(SLICE_DIR)/abstract/$(SLICE).lef ## slice hand-off views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC
slice-abstract: slice-views

.PHONY: slice-final
slice-final: slice-route slice-gds slice-views ## slice from its placed database to GDS and hand-off views

# layout picture for the documents, drawn by the Python that has the klayout
# module
SLICE_PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
.PHONY: slice-picture
slice-picture: $(SLICE_DIR)/final.def ## routed layout of the slice, into doc/
	$(SLICE_PICTURE_PYTHON) flow/$(SLICE)/layout_picture.py $(SLICE_DIR)/final.def doc/layout_slice.png $(SLICE_CELL_LEFS)

# CI: the slice through placement and scan stitching, stopped by its checks
# (unconstrained endpoints, constraints that match nothing, illegal macros,
# unconnected supplies), the floorplan and scan targets on the stitched
# database, then sign-off's early checks on the placed database. It stops
# before the clock tree.
.PHONY: ci-slice-flow
ci-slice-flow: $(SLICE_DIR)/scan.odb ## CI: slice flow through placement and scan with its checks, and signoff --early
	CHECK_DB=$(SLICE_DIR)/scan.odb CHECK_DESIGN=$(SLICE) $(SLICE_OPENROAD) scripts/check_floorplan.tcl
	signoff run signoff/$(SLICE).toml --early $(SLICE_DIR)/placed.odb --out $(SLICE_DIR)/early
