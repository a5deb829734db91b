# =============================================================================
# speed_grade.mk : flavour-swap ECO of the 1,100 MHz grade, on laypnr
# =============================================================================

# The ECO starts from the base's final database and the flow's extraction,
# writes its database beside a copy of the base's constraints, and finishes
# with the flow's own final report and GDS step in a work folder of its own.

include flow/config_eco.mk

ECO_LAYOUT := build/eco
ECO_RESULT := $(ECO_LAYOUT)/results/asap7/ipf/base
ECO_CHECKS := $(ECO_LAYOUT)/checks
SDC_GRADE  := constraints/ipf_func_1100.sdc

.PHONY: eco eco-finish eco-checks eco-check-rules eco-check-cells eco-check-gate-copies eco-check-clocks \
        eco-scan-sim eco-xcheck

# -----------------------------------------------------------------------------
# Swaps
# -----------------------------------------------------------------------------

# The finishing steps run in a make of their own on the ECO's work folder,
# which sees none of these rules.
ifneq ($(LAYOUT),$(ECO_LAYOUT))

# The ECO reads the base's extraction with the kit's cut resistances, which
# equals the sign-off's.
ECO_SPEF := $(LAYOUT)/final.spef

$(ECO_RESULT)/6_1_fill.odb: $(LAYOUT_RESULT)/6_final.odb $(ECO_SPEF) \
        $(call stamp,eco_swap,flow/eco_swap.tcl flow/config_eco.mk $(SDC_GRADE) $(SDC_FUNC) $(SDC_SHIFT))
	mkdir -p $(ECO_RESULT)
	rm -f $@
	$(ORFS) run RUN_SCRIPT=$(abspath flow/eco_swap.tcl) RUN_LOG_NAME_STEM=eco_swap \
	    ECO_START=$(abspath $(LAYOUT_RESULT)/6_final.odb) ECO_SPEF=$(abspath $(ECO_SPEF)) \
	    ECO_SDC=$(abspath $(SDC_GRADE)) ECO_SDC_FUNC=$(abspath $(SDC_FUNC)) ECO_SDC_SHIFT=$(abspath $(SDC_SHIFT)) \
	    ECO_REPORT=$(abspath $(ECO_LAYOUT)/swaps.tsv) ECO_RESULT=$(abspath $@) > /dev/null
	test -s $@
	grep '^end' $(ECO_LAYOUT)/swaps.tsv
	cp $(LAYOUT_RESULT)/6_1_fill.sdc $(LAYOUT_RESULT)/6_final.sdc $(ECO_RESULT)/

# The flow's final report step writes the final database, DEF, netlist and
# extraction, and the GDS step streams the DEF out with the cells' layouts.
$(ECO_RESULT)/6_final.odb: $(ECO_RESULT)/6_1_fill.odb
	$(MAKE) --no-print-directory LAYOUT=$(ECO_LAYOUT) eco-finish
	cp $(ECO_RESULT)/6_final.def $(ECO_LAYOUT)/final.def
	cp $(ECO_RESULT)/6_final.gds $(ECO_LAYOUT)/final.gds

$(ECO_LAYOUT)/final.spef: $(ECO_RESULT)/6_final.odb $(call stamp,extract_eco,flow/extract.tcl)
	$(call extract_final,$(ECO_LAYOUT)/final.def,$@,eco_extract)

endif

eco-finish:
	$(ORFS_ROUTE) do-6_report do-gds

eco: $(ECO_RESULT)/6_final.odb

# -----------------------------------------------------------------------------
# Own checks of the ECO's layout
# -----------------------------------------------------------------------------

# The same checks as the base's, on the ECO's DEF. The gate copies and the
# cells are compared with the base's placed design and floorplan, which the
# ECO does not change. The clock check runs the grade's mode as well.
ECO_CLOCK_MODES  := $(CLOCK_MODES) func_1100
ECO_CLOCK_CHECKS := $(foreach mode,$(ECO_CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),eco-check-clock-$(mode)-$(corner)))

.PHONY: $(ECO_CLOCK_CHECKS)

eco-check-rules: $(ECO_RESULT)/6_final.odb
	mkdir -p $(ECO_CHECKS)
	python3 flow/rule_report.py $(ECO_LAYOUT)/final.def $(ECO_CHECKS)/rules.rpt

eco-check-gate-copies: $(ECO_RESULT)/6_final.odb
	mkdir -p $(ECO_CHECKS)
	python3 flow/gate_copy_check.py $(LAYOUT_RESULT)/3_6_place_repair_timing.def $(ECO_LAYOUT)/final.def $(ECO_CHECKS)/gate_copies.rpt

eco-check-cells: $(ECO_RESULT)/6_final.odb
	mkdir -p $(ECO_CHECKS)
	python3 flow/cell_report.py $(LAYOUT_RESULT)/2_floorplan.def $(ECO_LAYOUT)/final.def $(ECO_CHECKS)/cells.rpt

$(ECO_CLOCK_CHECKS): eco-check-clock-%: $(ECO_RESULT)/6_final.odb $(ECO_LAYOUT)/final.spef
	mkdir -p $(ECO_CHECKS)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/clock_report.tcl) RUN_LOG_NAME_STEM=eco_clock_$* \
	    CLOCK_MODE=$(word 1,$(subst -, ,$*)) CLOCK_CORNER=$(word 2,$(subst -, ,$*)) \
	    CLOCK_SDC=$(abspath constraints/ipf_$(word 1,$(subst -, ,$*)).sdc) \
	    FINAL_DEF=$(abspath $(ECO_LAYOUT)/final.def) FINAL_SPEF=$(abspath $(ECO_LAYOUT)/final.spef) \
	    CLOCK_REPORT=$(abspath $(ECO_CHECKS)/clock_$*.rpt) > /dev/null

eco-check-clocks: $(ECO_CLOCK_CHECKS)
	cat $(foreach check,$(ECO_CLOCK_CHECKS),$(ECO_CHECKS)/clock_$(check:eco-check-clock-%=%).rpt)

eco-checks: eco-check-rules eco-check-cells eco-check-gate-copies eco-check-clocks

# Scan shift through every chain and the four-state reset run, on the ECO's
# routed netlist in a folder of its own
eco-scan-sim: $(ECO_RESULT)/6_final.odb
	$(MAKE) --no-print-directory LAYOUT=$(ECO_LAYOUT) SCAN_DIR=$(ECO_LAYOUT)/scan scan-sim

eco-xcheck: $(ECO_RESULT)/6_final.odb
	mkdir -p $(ECO_LAYOUT)/scan/xcheck
	$(MAKE) --no-print-directory LAYOUT=$(ECO_LAYOUT) SCAN_DIR=$(ECO_LAYOUT)/scan xcheck-routed
	grep -h -o 'XCHECK [A-Z]*:.*' $(ECO_LAYOUT)/scan/xcheck/routed.log | tail -1

# -----------------------------------------------------------------------------
# Sign-off of the grade
# -----------------------------------------------------------------------------

# The power report splits the grade's power by unit and kind, and the clock
# power by level takes the base's clock cells, since the tree is the base's
# (make signoff runs it once both are signed off).
GRADE_JOBS    ?= 4
GRADE_SIGNOFF_DIR := build/signoff/ipf_1100

.PHONY: signoff-grade eco-power
signoff-grade: $(ECO_RESULT)/6_final.odb $(LAYOUT)/final.gds
	status=0; \
	signoff run signoff/ipf_1100.toml -j $(GRADE_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k eco-checks || status=1; \
	$(MAKE) --no-print-directory eco-scan-sim || status=1; \
	$(MAKE) --no-print-directory eco-xcheck || status=1; \
	exit $$status

eco-power: $(CHECKS)/clock_cells_TC.tsv
	mkdir -p $(ECO_CHECKS)
	python3 scripts/power_report.py --power $(GRADE_SIGNOFF_DIR)/power/instances.tsv \
	    --activity $(GRADE_SIGNOFF_DIR)/activity/activity.tcl --netlist $(GRADE_SIGNOFF_DIR)/layout/final.v \
	    > $(ECO_CHECKS)/power.rpt
	python3 scripts/clock_power.py --cells $(CHECKS)/clock_cells_TC.tsv --power $(GRADE_SIGNOFF_DIR)/power/instances.tsv \
	    > $(ECO_CHECKS)/clock_power.rpt
	cat $(ECO_CHECKS)/clock_power.rpt

# -----------------------------------------------------------------------------
# Slack by path class
# -----------------------------------------------------------------------------

# A signed-off layout timed by path class in each mode at SS and FF, one
# corner a session, with the sign-off's extraction and register libraries.
# GRADE_LEVEL names the layout: ipf for the base, ipf_1100 for the ECO.
GRADE_LEVEL   ?= ipf_1100
GRADE_REPORTS := build/grade/$(GRADE_LEVEL)
GRADE_RUNS    := $(foreach mode,func shift func_1100,$(foreach corner,SS FF,grade-report-$(mode)-$(corner)))
GRADE_SIGNOFF := build/signoff/$(GRADE_LEVEL)
GRADE_KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: grade-report $(GRADE_RUNS)

$(GRADE_RUNS): grade-report-%:
	mkdir -p $(GRADE_REPORTS)
	GRADE_DATABASE=$(if $(filter ipf,$(GRADE_LEVEL)),$(LAYOUT_RESULT),$(ECO_RESULT))/6_final.odb \
	GRADE_SPEF=$(GRADE_SIGNOFF)/parasitics/$(lastword $(subst -, ,$*)).spef \
	GRADE_SDC=constraints/ipf_$(firstword $(subst -, ,$*)).sdc GRADE_CORNER=$(lastword $(subst -, ,$*)) \
	GRADE_LIBRARY_DIR=$(GRADE_KIT_LIB) GRADE_SEQUENTIAL_DIR=$(GRADE_SIGNOFF)/liberty$(GRADE_KIT_LIB) \
	GRADE_REPORT=$(GRADE_REPORTS)/$*.rpt \
	    taskset -c $(PLACE_CPUS) laypnr -no_splash -exit flow/grade_report.tcl > $(GRADE_REPORTS)/$*.log 2>&1 \
	    || { tail -3 $(GRADE_REPORTS)/$*.log; exit 1; }

grade-report: $(GRADE_RUNS)
	head -n 40 $(GRADE_REPORTS)/func_1100-SS.rpt

# -----------------------------------------------------------------------------
# Pictures
# -----------------------------------------------------------------------------

# The ECO's layout, and its swapped cells over the floorplan, which the
# script finds by comparing the two DEFs and fails on any other change.
# LAYOUT_RUN names the run that made the layout.
.PHONY: eco-picture swap-picture

eco-picture: $(ECO_RESULT)/6_final.odb
	QT_QPA_PLATFORM=offscreen PICTURE=$(abspath $(ECO_LAYOUT)/layout_full.png) DEF=$(abspath $(ECO_LAYOUT)/final.def) \
	    openroad -no_splash -exit flow/picture.tcl > $(ECO_LAYOUT)/route_picture.log 2>&1
	python3 flow/shrink_png.py $(ECO_LAYOUT)/layout_full.png doc/layout.png

swap-picture: $(ECO_RESULT)/6_final.odb
	@test -n "$(LAYOUT_RUN)" || { echo "swap-picture: name the layout run, make swap-picture LAYOUT_RUN=NAME"; exit 1; }
	python3 flow/swap_picture.py $(LAYOUT)/final.def $(ECO_LAYOUT)/final.def $(LAYOUT_RUN) doc/swaps.png $(PICTURE_LEFS)
