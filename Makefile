# =============================================================================
# Makefile : build rules of level ipf
# =============================================================================

SHELL       := bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

# -----------------------------------------------------------------------------
# Build folder
# -----------------------------------------------------------------------------

# build/ is a link to a cache outside the checkout and is never committed.
# Every rule names it by the relative path build/.
BUILD_CACHE ?= /var/cache/ipf-build
$(shell mkdir -p $(BUILD_CACHE) && { test -e build || ln -s $(BUILD_CACHE) build; })

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

RTL_PACKAGE  := rtl/ipf_pkg.sv
RTL          := $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/*.sv)))
MACRO_MODELS := $(sort $(wildcard model/macros/*.sv))
SDC_FUNC     := constraints/ipf_func.sdc
SDC_SHIFT    := constraints/ipf_shift.sdc

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# $(call stamp,NAME,FILES,WORDS) gives build/stamps/NAME.stamp, which is
# rewritten only when the content of FILES or the WORDS change. A stage that
# depends on it is redone on a change of content, not on a newer date.
stamp = $(shell scripts/stamp.sh build/stamps/$(1).stamp '$(3)' $(2))

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

-include tools/*.mk
-include model/model.mk
-include tb/bench.mk

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

# The clock gate's cell model comes from the testbench rules, which copy the
# kit's model under the LVT name.
.PHONY: lint
lint: $(BENCH_CELLS)
	verilator --lint-only -Wno-TIMESCALEMOD -Wno-SPECIFYIGN --top-module ipf $(RTL) $(MACRO_MODELS) $(BENCH_CELLS)

# -----------------------------------------------------------------------------
# Housekeeping
# -----------------------------------------------------------------------------

.PHONY: help clean
help:
	@echo "make lint      lint the RTL"
	@echo "make synth     synthesize the netlist build/synth/ipf.v"
	@echo "make counts    count the cells by unit (DEPTHS=\"4 5 6 7 8\" for depth-counts)"
	@echo "make clean     empty the build folder"

clean:
	rm -rf build/*
