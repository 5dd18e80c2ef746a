# Lignite-EIS build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := tile-place

export FLOW_HOME ?= /opt/orfs/flow
YOSYS ?= yosys
OPENROAD ?= openroad
SIGNOFF ?= signoff
PYTHON ?= python3

# Threads: placement is pinned at 8, other steps take fewer
PLACE_THREADS ?= 8
THREADS ?= 4

run := flow/common/run.sh
checksum := flow/common/checksum.sh
openroad_run = $(OPENROAD) -exit -no_init

FORCE:
.PHONY: FORCE

# Levels and project checks

include flow/eis_tile/rules.mk
include flow/eis_top/rules.mk
-include flow/checks/rules.mk
-include tb/rules.mk

# Continuous integration
.PHONY: ci
ci:
	@flow/checks/ci.sh
