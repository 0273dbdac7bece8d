# slice targets
SLICE := src_slice
SLICE_DIR := $(BUILD)/$(SLICE)
SLICE_JSON ?= designs/$(SLICE).json
SLICE_SETUP := flow/$(SLICE)/setup.tcl
SLICE_SDC := constraints/$(SLICE).func.sdc constraints/$(SLICE).shift.sdc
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
UNMATCHED := WARNING STA-[0-9]+\] .*(not found|no valid objects)
define unmatched_constraints
	@if grep -E '$(UNMATCHED)' $(1); then echo "$(1): a constraint matches nothing"; rm -f $@; exit 1; fi
endef

$(SLICE_DIR)/floorplan.odb: $(SLICE_DIR)/floorplan.key
	$(FLOW_ENV) $(OPENROAD) -log $(SLICE_DIR)/floorplan.log flow/$(SLICE)/floorplan.tcl
	$(call unmatched_constraints,$(SLICE_DIR)/floorplan.log)

.PHONY: slice-floorplan
slice-floorplan: $(SLICE_DIR)/floorplan.odb ## slice floorplan with macros, pins, taps and power grid

# placement
$(SLICE_DIR)/place.key: stage-keys | $(SLICE_DIR)/floorplan.odb
	$(call stage_key,$(SLICE_DIR)/floorplan.odb $(SLICE_SETUP) flow/lib/place.tcl $(SLICE_FLOW_LIB) constraints/$(SLICE).func.sdc,$(FLOW_ENV))

$(SLICE_DIR)/placed.odb: $(SLICE_DIR)/place.key
	BLOCK=$(SLICE) $(FLOW_ENV) $(OPENROAD) -log $(SLICE_DIR)/place.log flow/lib/place.tcl
	$(call unmatched_constraints,$(SLICE_DIR)/place.log)

.PHONY: slice-place
slice-place: $(SLICE_DIR)/placed.odb ## slice global and detailed placement, with placed timing at SS

# Timing views and LEF for the top, one openroad session a corner: with several
# corners loaded, every view gets the slow clock-to-output. They come from the
# placed database until the slice is routed.
SLICE_VIEW_SOURCE ?= placed
SLICE_CORNERS := SS TT FF
$(SLICE_DIR)/abstract.key: stage-keys $(foreach corner,$(SLICE_CORNERS),$(call kit_libs,$(corner))) | $(SLICE_DIR)/$(SLICE_VIEW_SOURCE).odb
	$(call stage_key,$(SLICE_DIR)/$(SLICE_VIEW_SOURCE).odb $(SLICE_SETUP) flow/lib/abstract.tcl flow/lib/kit.tcl constraints/$(SLICE).func.sdc,$(FLOW_ENV))

$(SLICE_DIR)/abstract/$(SLICE).lef: $(SLICE_DIR)/abstract.key
	for corner in $(SLICE_CORNERS); do \
	  CORNER=$$corner BLOCK=$(SLICE) VIEW_SOURCE=$(SLICE_VIEW_SOURCE) $(FLOW_ENV) \
	    $(OPENROAD) -log $(SLICE_DIR)/abstract_$$corner.log flow/lib/abstract.tcl || exit 1; \
	done

.PHONY: slice-abstract
slice-abstract: $(SLICE_DIR)/abstract/$(SLICE).lef ## slice LEF and Liberty views at SS, TT and FF for the top

# CI: the slice through placement, stopped by its checks (unconstrained
# endpoints, constraints that match nothing, illegal macros, unconnected
# supplies), then sign-off's early checks on the placed database
.PHONY: ci-slice-flow
ci-slice-flow: $(SLICE_DIR)/placed.odb ## CI: slice flow through placement with its checks, and signoff --early
	signoff run signoff/$(SLICE).toml --early $(SLICE_DIR)/placed.odb --out $(SLICE_DIR)/early
