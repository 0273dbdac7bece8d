# Geyserite-SRC build: make help lists the targets
SHELL := /bin/bash
PYTHON ?= python3
BUILD ?= build
THREADS ?= 8
.DEFAULT_GOAL := help

# ASAP7 kit, run-time copies of its views under $(KIT)
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT := $(BUILD)/kit
# LVT is named first, so it gives the flip-flops and the clock buffers
VTS := L R SL
LIB_GROUPS := AO INVBUF OA SIMPLE SEQ
kit_libs = $(foreach vt,$(VTS),$(foreach group,$(LIB_GROUPS),$(KIT)/lib/asap7sc7p5t_$(group)_$(vt)VT_$(1).lib))

# Parallel stages share these copies, so make them first in a run of its own.
.PHONY: kit-libs
kit-libs: $(foreach corner,SS TT FF,$(call kit_libs,$(corner)))

MACRO_NAMES := fakeram_256x64 fakeregfile_64x64
MACRO_LIBS := $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
MACRO_LEFS := $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
# DFFHQx4 has no scan twin; ICG cells are placed by the RTL only
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
CLOCK_PERIOD_PS := 888.8

# synthesis settings shared by both levels
SYNTH_ENV = CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) SYNTH_LIBS="$(call kit_libs,SS)" \
  SEQ_LIB=$(KIT)/lib/asap7sc7p5t_SEQ_LVT_SS.lib MACRO_LIBS="$(MACRO_LIBS)" DONT_USE="$(DONT_USE)" \
  ABC_SCRIPT=$(FLOW_HOME)/scripts/abc_speed.script ABC_DRIVER=BUFx2_ASAP7_75t_L ABC_LOAD_FF=3.898 \
  TIE_HIGH="TIEHIx1_ASAP7_75t_L H" TIE_LOW="TIELOx1_ASAP7_75t_L L"

# settings that every openroad stage reads
FLOW_ENV = KIT=$(KIT) VTS="$(VTS)" MACRO_NAMES="$(MACRO_NAMES)" DONT_USE="$(DONT_USE)"

# tools, with their thread counts pinned
YOSYS := yosys -q
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit

.PHONY: help
help:
	@grep -hE '^[a-z][a-z0-9_.-]*:.*## ' $(MAKEFILE_LIST) | sed 's/:.*## /\t/' | sort

include flow/slice.mk
include flow/top.mk
include tb/bench.mk
include model/model.mk
include flow/checks.mk
include flow/handoff.mk
