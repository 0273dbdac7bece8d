# Geyserite-SRC build: make help lists the targets
SHELL := /bin/bash
PYTHON ?= python3
BUILD ?= build
THREADS ?= 8

.PHONY: help
help:
	@grep -hE '^[a-z][a-z0-9_.-]*:.*## ' $(MAKEFILE_LIST) | sed 's/:.*## /\t/' | sort

include flow/slice.mk
include flow/top.mk
include tb/bench.mk
include model/model.mk
