# =============================================================================
# Makefile : build rules of level ipf and its derivative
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
# Levels
# -----------------------------------------------------------------------------

# Level ipf and its derivative ipf_compact are laid out by the same scripts
# from the same netlist. The derivative differs only in the settings of
# flow/config_ipf_compact.mk, its build folder and its stamps. LEVEL selects
# the level of a layout rule, and make signoff builds both.
LEVELS := ipf ipf_compact
LEVEL  ?= ipf
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL must be one of $(LEVELS))
endif
export IPF_LEVEL := $(LEVEL)

LEVEL_SETTINGS := $(if $(filter ipf,$(LEVEL)),,flow/config_$(LEVEL).mk)
STAMP_LEVEL    := $(if $(filter ipf,$(LEVEL)),,$(LEVEL)/)
LAYOUT         ?= $(if $(filter ipf,$(LEVEL)),build/layout,build/compact)
SCAN_DIR       ?= $(if $(filter ipf,$(LEVEL)),build/scan,$(LAYOUT)/scan)
PICTURE_SUFFIX := $(if $(filter ipf,$(LEVEL)),,_compact)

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
# Continuous integration
# -----------------------------------------------------------------------------

# CI runs the sign-off checks of the RTL and bench and the lock check of the
# 1,100 MHz grade, then for each level the flow to the first placement with
# its gate and the comparison of that netlist with the RTL, the early
# sign-off checks of both levels side by side, each level's floorplan check,
# and last the derivative's first placement against the floorplan targets
# of level ipf, which must fail. Each step is timed into build/ci/steps.txt,
# and the first failure ends the run.
CI_CHECKS  ?= lock,design,bench,coverage,mutants
CI_CPUS    ?= 4-7
CI_THREADS ?= 4
CI_STEPS   := signoff grade synthesis placement gate equivalence compact-placement compact-gate \
              compact-equivalence early floorplan compact-floorplan compact-targets
CI_PINNING := SYNTH_CPUS=$(CI_CPUS) SYNTH_THREADS=$(CI_THREADS) PLACE_CPUS=$(CI_CPUS) PLACE_THREADS=$(CI_THREADS) \
              EQUIV_CPUS=$(CI_CPUS) EQUIV_THREADS=$(CI_THREADS)
SIGNOFF    := taskset -c $(CI_CPUS) signoff run signoff/ipf.toml -j $(CI_THREADS)

.PHONY: ci ci-steps $(addprefix ci-,$(CI_STEPS))
ci:
	@mkdir -p build/ci && rm -f build/ci/steps.txt
	@for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    start=$$(date +%s); \
	    status=pass; \
	    $(MAKE) --no-print-directory ci-$$step $(CI_PINNING) || status=fail; \
	    printf '%-12s %-6s %6d s\n' $$step $$status $$(( $$(date +%s) - start )) | tee -a build/ci/steps.txt; \
	    [ $$status = pass ] || exit 1; \
	done

ci-steps:
	@echo $(CI_STEPS)

ci-signoff:
	$(SIGNOFF) --only $(CI_CHECKS) --out build/signoff-ci | tee build/ci/signoff.log
	tail -n 1 build/ci/signoff.log | grep -q '^SIGNOFF PARTIAL'

ci-grade:
	taskset -c $(CI_CPUS) signoff run signoff/ipf_1100.toml -j $(CI_THREADS) --only lock --out build/signoff-ci-grade \
	    | tee build/ci/grade.log
	tail -n 1 build/ci/grade.log | grep -q '^SIGNOFF PARTIAL'
	grep -q '^PASS  lock' build/ci/grade.log

ci-synthesis: build/synth/ipf.v

ci-placement: global-place

ci-gate: gate

ci-equivalence: equivalence

# The early check must pass every item that it runs.
.PHONY: early-check
ci-early:
	status=0; \
	$(MAKE) --no-print-directory early-check & base=$$!; \
	$(MAKE) --no-print-directory LEVEL=ipf_compact early-check & compact=$$!; \
	wait $$base || status=1; \
	wait $$compact || status=1; \
	exit $$status

early-check: global-place
	taskset -c $(CI_CPUS) signoff run signoff/$(LEVEL).toml -j $(CI_THREADS) --early $(LAYOUT_RESULT)/3_3_place_gp.def \
	    --out build/signoff-early-$(LEVEL) | tee build/ci/early-$(LEVEL).log
	tail -n 1 build/ci/early-$(LEVEL).log | grep -q '^SIGNOFF PARTIAL'
	! grep -q -i '^ *fail' build/ci/early-$(LEVEL).log

ci-floorplan: check-floorplan-global

# The derivative's steps run the same rules with LEVEL=ipf_compact.
CI_COMPACT := $(MAKE) --no-print-directory LEVEL=ipf_compact

ci-compact-placement:
	$(CI_COMPACT) global-place

ci-compact-gate:
	$(CI_COMPACT) gate

ci-compact-equivalence:
	$(CI_COMPACT) equivalence

ci-compact-floorplan:
	$(CI_COMPACT) check-floorplan-global

ci-compact-targets:
	$(CI_COMPACT) check-floorplan-targets

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

# The clock gate's cell model comes from the testbench rules, which copy the
# kit's model under the LVT name.
.PHONY: lint
lint: $(BENCH_CELLS)
	verilator --lint-only -Wno-TIMESCALEMOD -Wno-SPECIFYIGN --top-module ipf $(RTL) $(MACRO_MODELS) $(BENCH_CELLS)

# -----------------------------------------------------------------------------
# Documents
# -----------------------------------------------------------------------------

# The pin order tables are written from a final layout and cite the run that
# made it, so LAYOUT_RUN must name that run.
PIN_ORDER_DEF ?= $(LAYOUT)/final.def

.PHONY: pin-order
pin-order: $(PIN_ORDER_DEF)
	@test -n "$(LAYOUT_RUN)" || { echo "pin-order: name the layout run, make pin-order LAYOUT_RUN=NAME"; exit 1; }
	python3 flow/pin_order.py $(PIN_ORDER_DEF) $(LAYOUT_RUN) doc/pin_order$(PICTURE_SUFFIX).rst

# -----------------------------------------------------------------------------
# Housekeeping
# -----------------------------------------------------------------------------

.PHONY: help clean
help:
	@echo "make lint      lint the RTL"
	@echo "make synth     synthesize the netlist build/synth/ipf.v"
	@echo "make counts    count the cells by unit (DEPTHS=\"4 5 6 7 8\" for depth-counts)"
	@echo "make gds       clock tree, routing and GDS, build/layout/final.gds"
	@echo "make checks    own checks of the final layout (rules, cells, clocks)"
	@echo "make clock-stages  clock tree by stage, path and region at SS, TT and FF"
	@echo "make clock-power   clock power by tree level at TT"
	@echo "make clock-trial  top clock distribution alone on the placed design, taps at SS"
	@echo "make clock-picture  picture of the clock distribution (LAYOUT_RUN names its run)"
	@echo "make handoff   views for chip integration in build/handoff, with their checks"
	@echo "make scan-sim  shift patterns through every scan chain of the routed netlist"
	@echo "make xcheck    four-state reset run: no unknown control output after reset"
	@echo "make signoff   every stage to GDS, then sign-off and the own checks"
	@echo "make ci        run the CI steps (CI_CHECKS names the sign-off checks)"
	@echo "make pin-order pin tables of the level's final layout (LAYOUT_RUN names its run)"
	@echo "LEVEL=ipf_compact  the derivative's layout in build/compact (make signoff builds it too)"
	@echo "make clean     empty the build folder"

clean:
	rm -rf build/*
