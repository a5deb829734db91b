# =============================================================================
# route.mk : clock tree, routing, GDS and sign-off rules, on laypnr
# =============================================================================

# Each rule runs one step of the OpenROAD flow scripts on laypnr after the
# placement rules of place.mk, and leaves that step's database with a DEF
# copy beside it. A step is redone when the content of its own scripts or
# settings changes, or when the step before it was redone.

ROUTE_SETTINGS := flow/config.mk flow/config_route.mk flow/parasitics.tcl flow/padding.tcl $(LEVEL_SETTINGS)

# laypnr's tree builder spends skew on timing unless a limit bounds it. The
# limit and the leaves' slew are set with the layout settings; the pre-tree
# hook adds the nets that the builder may build on (-clk_nets).
# The values are the flow's own variables, expanded in the flow's make.
CTS_ARGS = -max_skew $$(CTS_MAX_SKEW) -max_slew $$(CTS_MAX_SLEW) -buf_list {$$(CTS_BUF_LIST)} -apply_ndr $$(CTS_APPLY_NDR) \
           -sink_clustering_size $$(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $$(CTS_CLUSTER_DIAMETER)

ORFS_ROUTE := $(ORFS) CTS_ARGS='$(CTS_ARGS)' PRE_DETAIL_ROUTE_TCL=$(abspath tools/trunk_layers.tcl)

.PHONY: cts grt route-check-copy congestion route final gds extract extract-compare route-picture clock-picture

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# The stock tree step reads 3_place.odb, the placement before its timing
# repair, so the repaired placement is copied over it first.
$(LAYOUT_RESULT)/4_cts.odb: $(LAYOUT_RESULT)/3_6_place_repair_timing.odb \
        $(call stamp,$(STAMP_LEVEL)route_4,flow/clock_tree_pre.tcl flow/clock_tree_post.tcl flow/clock_distribution.tcl flow/clock_balance.tcl \
            flow/scan_restitch.tcl flow/hold_passes.tcl $(SDC_FUNC) $(ROUTE_SETTINGS))
	cp $(LAYOUT_RESULT)/3_6_place_repair_timing.odb $(LAYOUT_RESULT)/3_place.odb
	$(ORFS_ROUTE) do-4_1_cts do-4_cts
	$(call save_def,4_cts)

cts: $(LAYOUT_RESULT)/4_cts.odb

# -----------------------------------------------------------------------------
# Global and detailed routing
# -----------------------------------------------------------------------------

# Global routing stops with an error where overflow is left.
$(LAYOUT_RESULT)/5_1_grt.odb: $(LAYOUT_RESULT)/4_cts.odb $(call stamp,$(STAMP_LEVEL)route_5_1,flow/route_pre.tcl flow/route_post.tcl flow/rebuffer_ports.tcl flow/port_buffer_query.tcl \
        flow/route_check.tcl flow/hold_passes.tcl flow/parasitics_routing.tcl $(ROUTE_SETTINGS))
	$(ORFS_ROUTE) do-5_1_grt
	$(call save_def,5_1_grt)

grt: $(LAYOUT_RESULT)/5_1_grt.odb

# The step's port check on a copy of its database with the buffer of one
# port taken out. The target passes only where the check fails.
ROUTE_CHECK_PORT ?= core3_miss_addr[25]

route-check-copy: $(LAYOUT_RESULT)/5_1_grt.odb flow/route_check_copy.tcl flow/route_check.tcl
	! $(ORFS) run RUN_SCRIPT=$(abspath flow/route_check_copy.tcl) RUN_LOG_NAME_STEM=route_check_copy \
	    ROUTE_CHECK_DATABASE=$(abspath $<) ROUTE_CHECK_PORT='$(ROUTE_CHECK_PORT)' > /dev/null
	grep 'FLW-0978' $(LAYOUT_LOG)/route_check_copy.log

# The horizontal tracks and the nets at a cut through the line cache pair,
# and the map of the global routes' use, before detailed routing. The
# picture names the run that made the layout, LAYOUT_RUN, where one is given.
CONGESTION_RUN ?= $(if $(LAYOUT_RUN),$(LAYOUT_RUN),unnamed run)

congestion: $(LAYOUT_RESULT)/5_1_grt.odb flow/crossing_supply.py flow/congestion_map.tcl flow/congestion_picture.py
	mkdir -p $(CHECKS)
	python3 flow/crossing_supply.py $(LAYOUT_RESULT)/5_1_grt.def $(LAYOUT_RESULT)/route.guide > $(CHECKS)/crossing.rpt
	$(ORFS) run RUN_SCRIPT=$(abspath flow/congestion_map.tcl) RUN_LOG_NAME_STEM=congestion_map \
	    CONGESTION_DATABASE=$(abspath $(LAYOUT_RESULT)/5_1_grt.odb) CONGESTION_MAP=$(abspath $(CHECKS)/congestion_map.tsv) > /dev/null
	python3 flow/congestion_picture.py $(CHECKS)/congestion_map.tsv $(LEVEL) '$(CONGESTION_RUN)' \
	    $(CHECKS)/congestion.png | tee $(CHECKS)/congestion.rpt
	cat $(CHECKS)/crossing.rpt
	$(if $(LAYOUT_RUN),cp $(CHECKS)/congestion.png doc/congestion$(PICTURE_SUFFIX).png)

$(LAYOUT_RESULT)/5_2_route.odb: $(LAYOUT_RESULT)/5_1_grt.odb \
        $(call stamp,$(STAMP_LEVEL)route_5_2,tools/trunk_layers.tcl flow/trunk_check.tcl flow/trunk_offenders.py flow/rule_report.py $(ROUTE_SETTINGS))
	$(ORFS_ROUTE) do-5_2_route
	$(call save_def,5_2_route)

$(LAYOUT_RESULT)/5_route.odb: $(LAYOUT_RESULT)/5_2_route.odb
	$(ORFS_ROUTE) do-5_3_fillcell do-5_route do-5_route.sdc
	$(call save_def,5_route)

route: $(LAYOUT_RESULT)/5_route.odb

# -----------------------------------------------------------------------------
# Final database and GDS
# -----------------------------------------------------------------------------

# Between fill and the final database the routed layout is extracted as the
# final one is, and flow/clock_swap.tcl gives clock cells their SLVT twins
# where a clock pin's slew at TT exceeds CLOCK_SWAP_SLEW, then speeds up the
# latest taps where the skew at SS exceeds CLOCK_SWAP_SKEW. No wire moves,
# so the extraction holds for both sessions.
$(LAYOUT_RESULT)/6_final.odb: $(LAYOUT_RESULT)/5_route.odb \
        $(call stamp,$(STAMP_LEVEL)final_6,flow/clock_swap.tcl flow/extract.tcl flow/write_def.tcl $(ROUTE_SETTINGS))
	$(ORFS_ROUTE) do-6_1_fill do-6_1_fill.sdc
	$(call save_def,6_1_fill)
	$(call extract_final,$(LAYOUT_RESULT)/6_1_fill.def,$(LAYOUT_RESULT)/6_1_fill.spef,extract_swap)
	for corner in TC WC; do \
	    $(ORFS) run RUN_SCRIPT=$(abspath flow/clock_swap.tcl) RUN_LOG_NAME_STEM=clock_swap_$$corner SWAP_CORNER=$$corner \
	        SWAP_DATABASE=$(abspath $(LAYOUT_RESULT)/6_1_fill.odb) SWAP_SPEF=$(abspath $(LAYOUT_RESULT)/6_1_fill.spef) \
	        SWAP_SDC=$(abspath $(SDC_FUNC)) > /dev/null || exit 1; \
	    grep -h 'FLW-09[89][0-9]' $(LAYOUT_LOG)/clock_swap_$$corner.log; \
	done
	$(ORFS_ROUTE) do-6_final.sdc do-6_report
	cp $(LAYOUT_RESULT)/6_final.def $(LAYOUT)/final.def

final: $(LAYOUT_RESULT)/6_final.odb

$(LAYOUT)/final.gds: $(LAYOUT_RESULT)/6_final.odb
	$(ORFS_ROUTE) do-gds
	cp $(LAYOUT_RESULT)/6_final.gds $@

gds: $(LAYOUT)/final.gds

# -----------------------------------------------------------------------------
# Extraction of the final layout
# -----------------------------------------------------------------------------

# The final DEF is extracted in a fresh database with the kit's cut
# resistances, as the sign-off extracts it. laypnr's own extraction of the
# same layout and rules gives the nets 8.0% more capacitance and 1.6% less
# resistance than OpenROAD's extractor, whichever cut resistance its database
# holds (tools/README.rst), so this step runs on openroad. One SPEF serves
# every corner, since the kit has one rule set.
EXTRACT_ORFS = taskset -c $(PLACE_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(LAYOUT)) LAYOUT_DIR=$(abspath $(LAYOUT)) \
               OPENROAD_EXE=$(shell command -v openroad) NUM_CORES=1

# $(call extract_final,DEF,SPEF,LOG) extracts a final layout.
extract_final = $(EXTRACT_ORFS) run RUN_SCRIPT=$(abspath flow/extract.tcl) RUN_LOG_NAME_STEM=$(3) \
                EXTRACT_DEF=$(abspath $(1)) EXTRACT_SPEF=$(abspath $(2)).part > /dev/null \
                && mv $(2).part $(2)

$(LAYOUT)/final.spef: $(LAYOUT_RESULT)/6_final.odb $(call stamp,$(STAMP_LEVEL)extract_base,flow/extract.tcl)
	$(call extract_final,$(LAYOUT)/final.def,$@,extract)

extract: $(LAYOUT)/final.spef

# laypnr's own extraction of the same DEF in the same fresh database, and
# the comparison of two extractions net by net (by default the one above
# against laypnr's; SPEF_REFERENCE=build/signoff/ipf/parasitics/SS.spef
# compares it with the sign-off's).
$(LAYOUT)/final_router.spef: $(LAYOUT_RESULT)/6_final.odb flow/extract.tcl
	$(ORFS) run RUN_SCRIPT=$(abspath flow/extract.tcl) RUN_LOG_NAME_STEM=extract_router \
	    EXTRACT_DEF=$(abspath $(LAYOUT)/final.def) EXTRACT_SPEF=$(abspath $@) > /dev/null

SPEF_REFERENCE ?= $(LAYOUT)/final.spef
SPEF_CANDIDATE ?= $(LAYOUT)/final_router.spef
SPEF_REPORT    ?= $(CHECKS)/extraction.rpt

extract-compare: $(SPEF_REFERENCE) $(SPEF_CANDIDATE) flow/spef_compare.py
	mkdir -p $(dir $(SPEF_REPORT))
	python3 flow/spef_compare.py $(SPEF_REFERENCE) $(SPEF_CANDIDATE) --def $(LAYOUT)/final.def --report $(SPEF_REPORT)

# -----------------------------------------------------------------------------
# Own checks of the final layout
# -----------------------------------------------------------------------------

# Each check writes its report under build/layout/checks and fails where its
# target is missed. The clock check runs one session for each corner and
# mode, and times the layout's extraction; its slack lines are information.
CHECKS        := $(LAYOUT)/checks
CLOCK_CORNERS := WC TC BC
CLOCK_MODES   := func shift
CLOCK_CHECKS  := $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),check-clock-$(mode)-$(corner)))

.PHONY: checks check-rules check-cells check-gate-copies check-clocks check-floorplan-final $(CLOCK_CHECKS) signoff

check-rules: $(LAYOUT_RESULT)/6_final.odb
	mkdir -p $(CHECKS)
	python3 flow/rule_report.py $(LAYOUT)/final.def $(CHECKS)/rules.rpt

# The clock tree step copies clock gates; the copies of each gate must clock
# exactly its flops of the placed design, with its test enable.
check-gate-copies: $(LAYOUT_RESULT)/6_final.odb
	mkdir -p $(CHECKS)
	python3 flow/gate_copy_check.py $(LAYOUT_RESULT)/3_6_place_repair_timing.def $(LAYOUT)/final.def $(CHECKS)/gate_copies.rpt

check-cells: $(LAYOUT_RESULT)/6_final.odb
	mkdir -p $(CHECKS)
	python3 flow/cell_report.py $(LAYOUT_RESULT)/2_floorplan.def $(LAYOUT)/final.def $(CHECKS)/cells.rpt

$(CLOCK_CHECKS): check-clock-%: $(LAYOUT_RESULT)/6_final.odb $(LAYOUT)/final.spef
	mkdir -p $(CHECKS)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/clock_report.tcl) RUN_LOG_NAME_STEM=clock_$* \
	    CLOCK_MODE=$(word 1,$(subst -, ,$*)) CLOCK_CORNER=$(word 2,$(subst -, ,$*)) \
	    CLOCK_SDC=$(abspath constraints/ipf_$(word 1,$(subst -, ,$*)).sdc) \
	    FINAL_DEF=$(abspath $(LAYOUT)/final.def) FINAL_SPEF=$(abspath $(LAYOUT)/final.spef) \
	    CLOCK_REPORT=$(abspath $(CHECKS)/clock_$*.rpt) > /dev/null

check-clocks: $(CLOCK_CHECKS)
	cat $(foreach check,$(CLOCK_CHECKS),$(CHECKS)/clock_$(check:check-clock-%=%).rpt)

# The chains are stitched again after the tree, so the floorplan and scan
# check also reads the final layout.
check-floorplan-final: $(LAYOUT_RESULT)/6_final.odb
	python3 flow/check_floorplan.py $(LAYOUT_RESULT)/2_floorplan.def $(LAYOUT_RESULT)/3_3_place_gp.def $(LAYOUT)/final.def

checks: check-rules check-cells check-gate-copies check-clocks check-floorplan-final

# The clock tree by stage, path and region, one session for each corner of
# the functional mode. Each session also lists the clock cells with their
# level, which the clock power split reads, and fails on a clock pin that it
# cannot trace to the root.
CLOCK_STAGES     := $(foreach corner,$(CLOCK_CORNERS),clock-stages-$(corner))
STAGES_DEF       ?= $(LAYOUT)/final.def
STAGES_FLOORPLAN ?= $(LAYOUT)/floorplan.txt

.PHONY: clock-stages $(CLOCK_STAGES)

$(CLOCK_STAGES): clock-stages-%: $(LAYOUT_RESULT)/6_final.odb
	mkdir -p $(CHECKS)
	rm -f $(CHECKS)/clock_stages_$*.rpt $(CHECKS)/clock_cells_$*.tsv
	$(ORFS) run RUN_SCRIPT=$(abspath flow/clock_stages.tcl) RUN_LOG_NAME_STEM=clock_stages_$* \
	    CLOCK_CORNER=$* CLOCK_SDC=$(abspath $(SDC_FUNC)) FINAL_DEF=$(abspath $(STAGES_DEF)) \
	    FLOORPLAN_REPORT=$(abspath $(STAGES_FLOORPLAN)) STAGE_REPORT=$(abspath $(CHECKS)/clock_stages_$*.rpt) \
	    STAGE_CELLS=$(abspath $(CHECKS)/clock_cells_$*.tsv) > /dev/null

clock-stages: $(CLOCK_STAGES)

# Clock power by level at TT, from the sign-off power analysis of the same
# layout and the clock cells of the TT session.
.PHONY: clock-power

SIGNOFF_DIR := build/signoff/$(LEVEL)

clock-power: clock-stages-TC
	python3 scripts/clock_power.py --cells $(CHECKS)/clock_cells_TC.tsv --power $(SIGNOFF_DIR)/power/instances.tsv \
	    > $(CHECKS)/clock_power.rpt.part
	mv $(CHECKS)/clock_power.rpt.part $(CHECKS)/clock_power.rpt
	cat $(CHECKS)/clock_power.rpt

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# From a clean checkout this builds every stage from synthesis to GDS, then
# runs the sign-off command, the own layout checks, the scan shift simulation,
# the four-state reset simulation, the clock gate reports, the power report,
# and the clock stages and clock power by level. The proof against release
# 1.0's RTL is not run, since release 1.6 changes the port behaviour on
# purpose (make release-equivalence, at commit 3259c8f). The grade's ECO runs
# on the base's extraction and the grade is signed off with its own checks
# (speed_grade.mk), beside the base's sign-off and scripts. The derivative is laid out on COMPACT_CPUS
# beside the base's sign-off, and its sign-off and own checks
# (signoff-level) start when the base's sign-off ends: three sign-offs side
# by side ran out of the machine's 48 GB in the first release run of release
# 1.5. Each runs whatever the others give, and any failing fails the target.
# The runs' figures are written to runs/signoff.csv, against which later
# runs are compared.
SIGNOFF_JOBS ?= 4
SIGNOFF_ARGS ?= --record
COMPACT_CPUS ?= 8-14

signoff: $(LAYOUT)/final.gds
	@test $(LEVEL) = ipf || { echo "signoff: run it for level ipf, which starts the derivative"; exit 1; }
	status=0; \
	$(MAKE) --no-print-directory LEVEL=ipf_compact PLACE_CPUS=$(COMPACT_CPUS) gds > build/signoff-compact.log 2>&1 & \
	compact=$$!; \
	$(MAKE) --no-print-directory extract || status=1; \
	{ $(MAKE) --no-print-directory eco && $(MAKE) --no-print-directory signoff-grade; } > build/signoff-grade.log 2>&1 & \
	grade=$$!; \
	signoff run signoff/ipf.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	wait $$compact || status=1; \
	$(MAKE) --no-print-directory LEVEL=ipf_compact PLACE_CPUS=$(COMPACT_CPUS) signoff-level >> build/signoff-compact.log 2>&1 & \
	compact=$$!; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	$(MAKE) --no-print-directory scan-sim || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory -k gate-report-place gate-report-cts || status=1; \
	mkdir -p $(CHECKS) && python3 scripts/power_report.py > $(CHECKS)/power.rpt || status=1; \
	$(MAKE) --no-print-directory clock-stages clock-power || status=1; \
	wait $$grade || status=1; \
	cat build/signoff-grade.log; \
	$(MAKE) --no-print-directory eco-power || status=1; \
	wait $$compact || status=1; \
	cat build/signoff-compact.log; \
	exit $$status

# A derivative's layout, extraction and sign-off, and the own scripts that
# read a layout, in its level's build folder.
.PHONY: signoff-level

signoff-level: $(LAYOUT)/final.gds
	@test $(LEVEL) != ipf || { echo "signoff-level: run it with the LEVEL of a derivative"; exit 1; }
	status=0; \
	$(MAKE) --no-print-directory extract || status=1; \
	signoff run signoff/$(LEVEL).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	$(MAKE) --no-print-directory congestion || status=1; \
	$(MAKE) --no-print-directory scan-sim || status=1; \
	mkdir -p $(SCAN_DIR)/xcheck; \
	$(MAKE) --no-print-directory xcheck-routed || status=1; \
	grep -h -o 'XCHECK [A-Z]*:.*' $(SCAN_DIR)/xcheck/routed.log | tail -1; \
	grep -q 'XCHECK PASS' $(SCAN_DIR)/xcheck/routed.log || status=1; \
	$(MAKE) --no-print-directory -k gate-report-place gate-report-cts || status=1; \
	mkdir -p $(CHECKS) && python3 scripts/power_report.py --power $(SIGNOFF_DIR)/power/instances.tsv \
	    --activity $(SIGNOFF_DIR)/activity/activity.tcl --netlist $(SIGNOFF_DIR)/layout/final.v \
	    > $(CHECKS)/power.rpt || status=1; \
	$(MAKE) --no-print-directory clock-stages clock-power || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------

route-picture: $(LAYOUT_RESULT)/6_final.odb
	QT_QPA_PLATFORM=offscreen PICTURE=$(abspath $(LAYOUT)/layout_full.png) DEF=$(abspath $(LAYOUT)/final.def) \
	    openroad -no_splash -exit flow/picture.tcl > $(LAYOUT)/route_picture.log 2>&1
	python3 flow/shrink_png.py $(LAYOUT)/layout_full.png doc/layout$(PICTURE_SUFFIX).png

# The clock picture names the run that made the layout, so LAYOUT_RUN must
# name that run.
PICTURE_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
                  asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_64x256.lef fakeram7_256x34.lef)

clock-picture: $(LAYOUT_RESULT)/6_final.odb
	@test -n "$(LAYOUT_RUN)" || { echo "clock-picture: name the layout run, make clock-picture LAYOUT_RUN=NAME"; exit 1; }
	python3 flow/clock_picture.py $(LAYOUT)/final.def $(LAYOUT_RUN) doc/clock_tree.png $(PICTURE_LEFS)

# -----------------------------------------------------------------------------
# Top distribution trial
# -----------------------------------------------------------------------------

# The top distribution alone on the placed design, before any local tree:
# the tap inputs at SS against the budget of 190 ps at the taps, less about
# 30 ps in the tap cell itself (specification, section 14.5).
CLOCK_TRIAL_BUDGET ?= 160

.PHONY: clock-trial
clock-trial: $(LAYOUT_RESULT)/3_6_place_repair_timing.odb
	mkdir -p $(CHECKS)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/clock_trial.tcl) RUN_LOG_NAME_STEM=clock_trial \
	    TRIAL_STAGE=3_6_place_repair_timing TRIAL_SDC_STAGE=3_place TRIAL_TAP_BUDGET=$(CLOCK_TRIAL_BUDGET) \
	    TRIAL_REPORT=$(abspath $(CHECKS)/clock_trial.rpt) > /dev/null
	cat $(CHECKS)/clock_trial.rpt

# -----------------------------------------------------------------------------
# Clock gates
# -----------------------------------------------------------------------------

# Lead and enable slack of every clock gate at SS: at placement with the
# modelled lead, and after the tree with the lead measured.
.PHONY: gate-report-place gate-report-cts

gate-report-place: $(LAYOUT_RESULT)/3_6_place_repair_timing.odb
	mkdir -p $(CHECKS)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/gate_report.tcl) RUN_LOG_NAME_STEM=gate_place \
	    GATE_STAGE=3_6_place_repair_timing GATE_SDC_STAGE=3_place GATE_REPORT=$(abspath $(CHECKS)/gates_place.rpt) > /dev/null
	grep FLW-0931 $(LAYOUT_LOG)/gate_place.log

gate-report-cts: $(LAYOUT_RESULT)/4_cts.odb
	mkdir -p $(CHECKS)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/gate_report.tcl) RUN_LOG_NAME_STEM=gate_cts \
	    GATE_STAGE=4_cts GATE_SDC_STAGE=4_cts GATE_REPORT=$(abspath $(CHECKS)/gates_cts.rpt) > /dev/null
	grep FLW-0931 $(LAYOUT_LOG)/gate_cts.log
