# =============================================================================
# place.mk : floorplan and placement rules, on laypnr
# =============================================================================

# Each rule runs one or a few steps of the OpenROAD flow scripts on laypnr and
# leaves that step's database, with a DEF copy beside it. A step is redone when
# the content of its own scripts changes (content stamps) or when the step
# before it was redone.

PLACE_THREADS ?= 8
PLACE_CPUS    ?= 7-14
LAYOUT        ?= build/layout
LAYOUT_RESULT := $(LAYOUT)/results/asap7/ipf/base
LAYOUT_REPORT := $(LAYOUT)/reports/asap7/ipf/base
LAYOUT_LOG    := $(LAYOUT)/logs/asap7/ipf/base
NETLIST       ?= build/synth/ipf.v

ORFS := taskset -c $(PLACE_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
        DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(LAYOUT)) LAYOUT_DIR=$(abspath $(LAYOUT)) \
        OPENROAD_EXE=$(shell command -v laypnr) NUM_CORES=$(PLACE_THREADS) \
        PRE_GLOBAL_PLACE_TCL=$(abspath tools/port_buffers.tcl)

# $(call save_def,STAGE) writes the DEF copy of a stage's database.
save_def = $(ORFS) run RUN_SCRIPT=$(abspath flow/write_def.tcl) RUN_LOG_NAME_STEM=def_$(1) STAGE=$(1) > /dev/null

FLOW_SETTINGS := flow/config.mk flow/parasitics.tcl $(LEVEL_SETTINGS)

.PHONY: floorplan global-place place place-report place-picture check-floorplan check-floorplan-global \
        check-floorplan-targets gate

# -----------------------------------------------------------------------------
# Netlist into the database
# -----------------------------------------------------------------------------

$(LAYOUT_RESULT)/1_synth.odb: $(NETLIST) $(call stamp,$(STAMP_LEVEL)place_synth,$(SDC_FUNC) flow/gate_lead.sdc $(FLOW_SETTINGS))
	mkdir -p $(LAYOUT_RESULT)
	cp $(NETLIST) $(LAYOUT_RESULT)/1_2_yosys.v
	cat $(SDC_FUNC) flow/gate_lead.sdc > $(LAYOUT_RESULT)/1_2_yosys.sdc
	$(ORFS) do-1_synth

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

$(LAYOUT)/floorplan.tcl $(LAYOUT)/floorplan.mk &: $(NETLIST) $(call stamp,$(STAMP_LEVEL)place_plan,flow/floorplan.py flow/config.mk $(LEVEL_SETTINGS))
	mkdir -p $(LAYOUT)
	python3 flow/floorplan.py $(NETLIST) $(LAYOUT) | tee $(LAYOUT)/floorplan.txt

$(LAYOUT_RESULT)/2_1_floorplan.odb: $(LAYOUT_RESULT)/1_synth.odb $(LAYOUT)/floorplan.tcl \
        $(call stamp,$(STAMP_LEVEL)place_2_1,flow/tracks.tcl flow/scan_swap.tcl $(FLOW_SETTINGS))
	$(ORFS) do-2_1_floorplan

$(LAYOUT_RESULT)/2_2_floorplan_macro.odb: $(LAYOUT_RESULT)/2_1_floorplan.odb
	$(ORFS) do-2_2_floorplan_macro

$(LAYOUT_RESULT)/2_3_floorplan_tapcell.odb: $(LAYOUT_RESULT)/2_2_floorplan_macro.odb \
        $(call stamp,$(STAMP_LEVEL)place_2_3,flow/tapcell.tcl $(FLOW_SETTINGS))
	$(ORFS) do-2_3_floorplan_tapcell

$(LAYOUT_RESULT)/2_floorplan.odb: $(LAYOUT_RESULT)/2_3_floorplan_tapcell.odb \
        $(call stamp,$(STAMP_LEVEL)place_2_4,flow/pdn.tcl $(FLOW_SETTINGS))
	$(ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	$(call save_def,2_floorplan)

floorplan: $(LAYOUT_RESULT)/2_floorplan.odb

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

$(LAYOUT_RESULT)/3_3_place_gp.odb: $(LAYOUT_RESULT)/2_floorplan.odb $(call stamp,$(STAMP_LEVEL)place_3_3,flow/scan_stitch.tcl tools/port_buffers.tcl $(FLOW_SETTINGS))
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call save_def,3_3_place_gp)

global-place: $(LAYOUT_RESULT)/3_3_place_gp.odb

# The netlist of the first placement, with scan flops and chains, and a copy
# without scan outputs and taps for the comparison with the RTL.
$(LAYOUT_RESULT)/3_3_place_gp.v $(LAYOUT_RESULT)/3_3_place_gp_no_scan_out.v &: $(LAYOUT_RESULT)/3_3_place_gp.odb \
        flow/write_netlist.tcl
	$(ORFS) run RUN_SCRIPT=$(abspath flow/write_netlist.tcl) RUN_LOG_NAME_STEM=netlist_3_3_place_gp STAGE=3_3_place_gp > /dev/null

$(LAYOUT_RESULT)/3_4_place_resized.odb: $(LAYOUT_RESULT)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized
	$(call save_def,3_4_place_resized)

$(LAYOUT_RESULT)/3_5_place_dp.odb: $(LAYOUT_RESULT)/3_4_place_resized.odb $(call stamp,$(STAMP_LEVEL)place_3_5,flow/padding.tcl)
	$(ORFS) do-3_5_place_dp do-3_place do-3_place.sdc
	$(call save_def,3_5_place_dp)

$(LAYOUT_RESULT)/3_6_place_repair_timing.odb: $(LAYOUT_RESULT)/3_5_place_dp.odb $(call stamp,$(STAMP_LEVEL)place_3_6,flow/repair_setup.tcl)
	$(ORFS) do-3_6_place_repair_timing
	$(call save_def,3_6_place_repair_timing)
	cp $(LAYOUT_RESULT)/3_6_place_repair_timing.def $(LAYOUT)/placed.def

place: $(LAYOUT_RESULT)/3_6_place_repair_timing.odb

$(LAYOUT_REPORT)/place_timing.rpt: $(LAYOUT_RESULT)/3_6_place_repair_timing.odb $(call stamp,$(STAMP_LEVEL)place_report,flow/report_place.tcl)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/report_place.tcl) RUN_LOG_NAME_STEM=report_place

place-report: $(LAYOUT_REPORT)/place_timing.rpt

# -----------------------------------------------------------------------------
# Checks and picture
# -----------------------------------------------------------------------------

# The gate reads each mode's constraints on the first placement, or on the
# database and constraints given in GATE_DATABASE and GATE_SDCS, and fails on
# a constraint that matches nothing, an unconstrained endpoint, a misplaced
# macro or an open supply.
GATE_DATABASE ?= $(LAYOUT_RESULT)/3_3_place_gp.odb
GATE_SDCS     ?= $(SDC_FUNC) $(SDC_SHIFT)

gate: $(GATE_DATABASE)
	@for sdc in $(GATE_SDCS); do \
	    mode=$$(basename $$sdc .sdc); \
	    GATE_DATABASE=$(abspath $(GATE_DATABASE)) GATE_SDC=$$(realpath $$sdc) \
	        $(ORFS) run RUN_SCRIPT=$(abspath flow/ci_gate.tcl) RUN_LOG_NAME_STEM=gate_$$mode > /dev/null \
	        || { grep 'FLW-091[01]' $(LAYOUT_LOG)/gate_$$mode.log; exit 1; }; \
	    grep 'FLW-0912' $(LAYOUT_LOG)/gate_$$mode.log; \
	done

check-floorplan-global: $(LAYOUT_RESULT)/3_3_place_gp.odb
	python3 flow/check_floorplan.py --global $(LAYOUT_RESULT)/2_floorplan.def $(LAYOUT_RESULT)/3_3_place_gp.def

# The derivative's first placement against the floorplan targets of level
# ipf. The target passes only where the check fails.
check-floorplan-targets: $(LAYOUT_RESULT)/3_3_place_gp.odb
	@test $(LEVEL) = ipf_compact || { echo "check-floorplan-targets: run it with LEVEL=ipf_compact"; exit 1; }
	! IPF_LEVEL=ipf python3 flow/check_floorplan.py --global $(LAYOUT_RESULT)/2_floorplan.def $(LAYOUT_RESULT)/3_3_place_gp.def \
	    > $(LAYOUT)/floorplan_targets.txt
	grep '^MISS' $(LAYOUT)/floorplan_targets.txt

check-floorplan: $(LAYOUT_RESULT)/3_6_place_repair_timing.odb
	python3 flow/check_floorplan.py $(LAYOUT_RESULT)/2_floorplan.def $(LAYOUT_RESULT)/3_3_place_gp.def $(LAYOUT)/placed.def

# The picture is drawn fine enough for every cell row to show, then halved
# into a small palette PNG for the documents.
place-picture: $(LAYOUT)/placed.def
	QT_QPA_PLATFORM=offscreen PICTURE=$(abspath $(LAYOUT)/placement_full.png) DEF=$(abspath $(LAYOUT)/placed.def) \
	    openroad -no_splash -exit flow/picture.tcl > $(LAYOUT)/picture.log 2>&1
	python3 flow/shrink_png.py $(LAYOUT)/placement_full.png doc/placement.png
