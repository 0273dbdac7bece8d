# The project's own sign-off scripts, and the whole sign-off
# Neither joins CI. The scripts read the final databases; OWN_STAGE=cts or
# scan points them at an earlier stage of both levels while the final ones
# are being built.
OWN_DIR := $(BUILD)/own_checks
OWN_STAGE ?= final
OWN_THREADS ?= 3
OWN_OPENROAD := openroad -no_init -no_splash -threads 1 -exit

# netlists of both levels, written from their databases
own_netlist = $(OWN_DIR)/netlist/$(1)_$(OWN_STAGE).v
# The folder is made here, since the shell opens the log before openroad
# starts: in a clean build both netlists were missing without it, and the
# scan shift and flat timing checks failed on that alone.
$(OWN_DIR)/netlist/%_$(OWN_STAGE).v: FORCE
	@mkdir -p $(@D)
	NETLIST_DB=$(BUILD)/$*/$(OWN_STAGE).odb NETLIST_OUT=$@ $(OWN_OPENROAD) scripts/write_netlist.tcl > $@.log 2>&1 || \
	  { tail -n 3 $@.log; echo "$@: no netlist from $(BUILD)/$*/$(OWN_STAGE).odb"; exit 1; }

.PHONY: FORCE
FORCE:

# four-state reset simulation of the RTL
.PHONY: check-reset-x check-reset-x-bad
check-reset-x: ## no control output of the top or a slice is unknown after both resets, in Icarus
	$(PYTHON) scripts/reset_x.py --out $(OWN_DIR)/reset_x

check-reset-x-bad: ## the reset check catches a control register without its reset
	@mkdir -p $(OWN_DIR)
	@if $(PYTHON) scripts/reset_x.py --patch tests/cases/reset_x_bad.patch --out $(OWN_DIR)/reset_x_bad \
	    > $(OWN_DIR)/reset_x_bad.log 2>&1; then echo "check-reset-x-bad: the patched RTL passed"; exit 1; fi
	@grep -q "reset_x: FAIL out_valid unknown" $(OWN_DIR)/reset_x_bad.log || \
	  { cat $(OWN_DIR)/reset_x_bad.log; echo "check-reset-x-bad: out_valid not named"; exit 1; }
	@echo "check-reset-x-bad: out_valid without its reset caught"

# scan shift through every chain, at each level
.PHONY: check-scan-shift check-scan-shift-bad
check-scan-shift: $(call own_netlist,src_slice) $(call own_netlist,src_top) ## shift a pattern through every chain of the slice and of the whole block
	$(PYTHON) scripts/scan_shift.py --level src_slice --slice-netlist $(call own_netlist,src_slice) \
	  --out $(OWN_DIR)/scan_src_slice
	$(PYTHON) scripts/scan_shift.py --level src_top --slice-netlist $(call own_netlist,src_slice) \
	  --top-netlist $(call own_netlist,src_top) --out $(OWN_DIR)/scan_src_top

check-scan-shift-bad: ## the scan check catches a slice netlist with one chain link cut
	@mkdir -p $(OWN_DIR)
	NETLIST_DB=$(SLICE_DIR)/$(OWN_STAGE).odb NETLIST_OUT=$(OWN_DIR)/netlist/src_slice_cut.v \
	  NETLIST_EDIT=tests/cases/scan_cut_link.tcl $(OWN_OPENROAD) scripts/write_netlist.tcl > $(OWN_DIR)/scan_cut.log 2>&1
	@if $(PYTHON) scripts/scan_shift.py --level src_slice --slice-netlist $(OWN_DIR)/netlist/src_slice_cut.v \
	    --out $(OWN_DIR)/scan_bad > $(OWN_DIR)/scan_bad.log 2>&1; then echo "check-scan-shift-bad: the cut chain passed"; exit 1; fi
	@grep -q "scan_shift: FAIL chain 0: the pattern never comes out" $(OWN_DIR)/scan_bad.log || \
	  { cat $(OWN_DIR)/scan_bad.log; echo "check-scan-shift-bad: chain 0 not named"; exit 1; }
	@echo "check-scan-shift-bad: the cut link in chain 0 caught"

# flat timing, one sta session for each mode and corner
FLAT_RUNS := func_SS func_FF shift_SS shift_FF
FLAT_SLICE_SPEF ?= $(SLICE_DIR)/final.spef
FLAT_TOP_SPEF ?= $(TOP_DIR)/final.spef
flat_env = FLAT_MODE=$(word 1,$(subst _, ,$(1))) FLAT_CORNER=$(word 2,$(subst _, ,$(1))) KIT=$(KIT) \
  FLAT_SLICE_NETLIST=$(call own_netlist,src_slice) FLAT_TOP_NETLIST=$(call own_netlist,src_top) \
  FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
  FLAT_BUDGET=$(or $(FLAT_BUDGET),$(SLICE_DIR)/clock_budget_$(word 2,$(subst _, ,$(1))).txt) \
  FLAT_SLICE_SDC=$(or $(FLAT_SLICE_SDC),constraints/$(SLICE).$(word 1,$(subst _, ,$(1))).sdc) \
  FLAT_REPORT=$(OWN_DIR)/flat/$(1).rpt

$(OWN_DIR)/flat/%.log: $(call own_netlist,src_slice) $(call own_netlist,src_top) FORCE
	@mkdir -p $(@D)
	-$(call flat_env,$*) sta -no_splash -threads 1 -exit scripts/flat_timing.tcl > $@ 2>&1

.PHONY: check-flat-timing check-flat-timing-bad
check-flat-timing: kit-libs ## flat setup, hold, the slice's port budgets, insertion, skew and the slice's clock budget, both modes at SS and FF
	$(MAKE) --no-print-directory -j $(OWN_THREADS) $(foreach run,$(FLAT_RUNS),$(OWN_DIR)/flat/$(run).log)
	@passed=0; failed=0; for run in $(FLAT_RUNS); do \
	  log=$(OWN_DIR)/flat/$$run.log; grep '^flat_timing: ' $$log; \
	  count=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$log) || { echo "flat_timing: FAIL $$run did not finish, see $$log"; failed=$$((failed + 1)); continue; }; \
	  passed=$$((passed + $$(echo $$count | cut -d' ' -f1))); failed=$$((failed + $$(echo $$count | cut -d' ' -f3))); done; \
	  echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# A budget file whose figures are 60 ps below the slice's own
check-flat-timing-bad: kit-libs $(call own_netlist,src_slice) $(call own_netlist,src_top) ## the flat timing check catches a slice clock budget that the layout misses, a slice port budget that it misses, clock gates stopped in shift mode, a slow slew inside a slice and a top net without parasitics
	@mkdir -p $(OWN_DIR)/flat
	sed -f tests/cases/slice_sdc_st_sel_bad.sed constraints/$(SLICE).func.sdc > $(OWN_DIR)/flat/bad_budget.sdc
	@if $(call flat_env,func_SS) FLAT_SLICE_SDC=$(OWN_DIR)/flat/bad_budget.sdc FLAT_REPORT=$(OWN_DIR)/flat/bad_budget.rpt \
	    sta -no_splash -threads 1 -exit scripts/flat_timing.tcl > $(OWN_DIR)/flat/bad_budget.log 2>&1; then \
	  echo "check-flat-timing-bad: the st_sel budget of 50 ps passed"; exit 1; fi
	@grep -q "flat_timing: FAIL func SS: st_sel input max [0-9.]* ps at u_slice[0-7]/st_sel\[[0-5]\], budget 50.0 ps" $(OWN_DIR)/flat/bad_budget.log || \
	  { grep '^flat_timing' $(OWN_DIR)/flat/bad_budget.log; echo "check-flat-timing-bad: the missed st_sel budget not reported"; exit 1; }
	@echo "check-flat-timing-bad: the missed st_sel budget caught"
	@if $(call flat_env,func_SS) FLAT_BUDGET=tests/cases/clock_budget_bad.txt FLAT_REPORT=$(OWN_DIR)/flat/bad.rpt \
	    sta -no_splash -threads 1 -exit scripts/flat_timing.tcl > $(OWN_DIR)/flat/bad.log 2>&1; then \
	  echo "check-flat-timing-bad: the wrong budget passed"; exit 1; fi
	@test $$(grep -c "flat_timing: FAIL func SS: u_slice[0-7] clock budget" $(OWN_DIR)/flat/bad.log) -eq 8 || \
	  { grep '^flat_timing' $(OWN_DIR)/flat/bad.log; echo "check-flat-timing-bad: not every slice's budget failed"; exit 1; }
	@echo "check-flat-timing-bad: the wrong budget caught in all eight placements"
	@if $(call flat_env,shift_SS) FLAT_EDIT=tests/cases/flat_shift_gates_closed.tcl FLAT_REPORT=$(OWN_DIR)/flat/bad_gates.rpt \
	    sta -no_splash -threads 1 -exit scripts/flat_timing.tcl > $(OWN_DIR)/flat/bad_gates.log 2>&1; then \
	  echo "check-flat-timing-bad: shift mode with its clock gates stopped passed"; exit 1; fi
	@grep -q "flat_timing: FAIL shift SS: every flop and SRAM clock pin clocked" $(OWN_DIR)/flat/bad_gates.log || \
	  { grep '^flat_timing' $(OWN_DIR)/flat/bad_gates.log; echo "check-flat-timing-bad: unclocked registers not reported"; exit 1; }
	@echo "check-flat-timing-bad: registers behind stopped clock gates caught"
	@if $(call flat_env,func_SS) FLAT_EDIT=tests/cases/flat_slice_pin_slew_bad.tcl FLAT_REPORT=$(OWN_DIR)/flat/bad_slew.rpt \
	    sta -no_splash -threads 1 -exit scripts/flat_timing.tcl > $(OWN_DIR)/flat/bad_slew.log 2>&1; then \
	  echo "check-flat-timing-bad: a weak driver into slice 0 passed"; exit 1; fi
	@grep -qE "flat_timing: FAIL func SS: slew within the limit at every pin inside the slices, [0-9]+ over \(.*u_slice0 [0-9]+" $(OWN_DIR)/flat/bad_slew.log || \
	  { grep '^flat_timing' $(OWN_DIR)/flat/bad_slew.log; echo "check-flat-timing-bad: the slow slew inside slice 0 not reported"; exit 1; }
	@echo "check-flat-timing-bad: a weak driver's slew inside slice 0 caught"
	awk -f tests/cases/spef_drop_driven_net.awk $(FLAT_TOP_SPEF) > $(OWN_DIR)/flat/bad_top.spef
	@if $(call flat_env,func_SS) FLAT_TOP_SPEF=$(OWN_DIR)/flat/bad_top.spef FLAT_REPORT=$(OWN_DIR)/flat/bad_spef.rpt \
	    sta -no_splash -threads 1 -exit scripts/flat_timing.tcl > $(OWN_DIR)/flat/bad_spef.log 2>&1; then \
	  echo "check-flat-timing-bad: a top net without parasitics passed"; exit 1; fi
	@grep -q "flat_timing: FAIL func SS: every driver inside the block annotated, 1 not" $(OWN_DIR)/flat/bad_spef.log || \
	  { grep '^flat_timing' $(OWN_DIR)/flat/bad_spef.log; echo "check-flat-timing-bad: the driver without parasitics not reported"; exit 1; }
	@echo "check-flat-timing-bad: a top net without parasitics caught"

# physical targets
.PHONY: check-physical check-physical-bad
PHYSICAL_ENV = PHYSICAL_SLICE_DB=$(SLICE_DIR)/$(OWN_STAGE).odb PHYSICAL_TOP_DB=$(TOP_DIR)/$(OWN_STAGE).odb
check-physical: ## hold buffer area, SLVT share, size, channels, the neighbor path and buffers without a load
	$(PHYSICAL_ENV) $(OWN_OPENROAD) scripts/physical_targets.tcl

check-physical-bad: ## the physical check catches a wide channel, a gate on a neighbor net and a buffer without a load
	@mkdir -p $(OWN_DIR)
	@if PHYSICAL_EDIT=tests/cases/physical_bad_top.tcl $(PHYSICAL_ENV) $(OWN_OPENROAD) scripts/physical_targets.tcl \
	    > $(OWN_DIR)/physical_bad.log 2>&1; then echo "check-physical-bad: the bad top passed"; exit 1; fi
	@for fault in "FAIL channel u_slice0 to u_slice1" "FAIL 28 neighbor nets" \
	    "FAIL buffers and inverters of the top drive a load, [0-9]* checked, 1 without: unloaded_buffer "; do \
	  grep -q "$$fault" $(OWN_DIR)/physical_bad.log || { cat $(OWN_DIR)/physical_bad.log; echo "check-physical-bad: missed '$$fault'"; exit 1; }; done
	@echo "check-physical-bad: all three faults caught"

# all scripts, and all their bad cases
OWN_CHECKS := check-reset-x check-scan-shift check-flat-timing check-physical
.PHONY: own-checks own-checks-bad
own-checks: ## the project's own sign-off scripts on the final databases; fails if any fails
	@mkdir -p $(OWN_DIR)
	@failed=0; for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { failed=$$((failed + 1)); echo "own-checks: $$check FAILED"; }; done; \
	  echo "own-checks: $$(( $(words $(OWN_CHECKS)) - failed )) passed, $$failed failed"; [ $$failed -eq 0 ]

own-checks-bad: check-reset-x-bad check-scan-shift-bad check-flat-timing-bad check-physical-bad ## each script fails on its bad input

# Whole sign-off: every level from its sources to GDS and views, the slice in
# a make of its own first, because the top picks the slice's views when make
# starts. The command then runs on the slice while the top is built, and on
# the top once both are done, since the top's levels check reads the slice's
# run. The own scripts read only the built databases, so they run beside the
# top's sign-off run. Every step runs, and the target fails if any did.
.PHONY: signoff
signoff: ## every level to GDS, signoff run on the slice then the top, and the own scripts
	$(MAKE) --no-print-directory kit-libs
	$(MAKE) --no-print-directory slice-final
	@failed=0; mkdir -p $(BUILD)/signoff; \
	  signoff run signoff/$(SLICE).toml --record > $(BUILD)/signoff/$(SLICE).log 2>&1 & slice_run=$$!; \
	  $(MAKE) --no-print-directory top-final || failed=$$((failed + 1)); \
	  wait $$slice_run || failed=$$((failed + 1)); \
	  tail -n 40 $(BUILD)/signoff/$(SLICE).log; \
	  $(MAKE) --no-print-directory own-checks > $(BUILD)/signoff/own-checks.log 2>&1 & own_run=$$!; \
	  signoff run signoff/$(TOP).toml --record || failed=$$((failed + 1)); \
	  wait $$own_run || failed=$$((failed + 1)); \
	  cat $(BUILD)/signoff/own-checks.log; \
	  echo "signoff: $$failed of 4 steps failed"; [ $$failed -eq 0 ]
