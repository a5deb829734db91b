# =============================================================================
# handoff.mk : hand-off views of the final database, on laypnr
# =============================================================================

# make handoff writes what chip integration takes from the final database into
# build/handoff, and checks the abstract's pins, the SS timing model and its
# minimum period. The SPEF and the models come from the layout's extraction
# with the kit's cut resistances, the one that the sign-off makes. The
# released layout is the 1,100 MHz grade's ECO, which is signed off at both
# clocks, so the views come from its database (HANDOFF_LAYOUT=build/layout
# gives the base's), with the constraints of all three modes. The views
# depend on the final database by the layout rules, so a missing or stale
# database is built first. Every laypnr session runs on HANDOFF_CPUS with
# HANDOFF_THREADS threads.

# The derivative's views come from its own layout, with the constraints of
# its two modes, into its level's build folder. make handoff builds the
# views of both outlines.
HANDOFF_CPUS    ?= 0-3
HANDOFF_THREADS ?= 4
HANDOFF         := $(if $(filter ipf,$(LEVEL)),build/handoff,$(LAYOUT)/handoff)
HANDOFF_WORK    := $(if $(filter ipf,$(LEVEL)),build/handoff-work,$(LAYOUT)/handoff-work)
HANDOFF_SAMPLE  := flow/liberty_sample.txt
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func shift $(if $(filter ipf,$(LEVEL)),func_1100)
HANDOFF_LAYOUT  ?= $(if $(filter ipf,$(LEVEL)),build/eco,$(LAYOUT))

# The platform names the corners' libraries WC, TC and BC.
handoff_corner = $(word 2,$(subst :, ,$(filter $(1):%,SS:WC TT:TC FF:BC)))

# The layout rules are read after this file, so the final database is named
# in the prerequisites by a second expansion. The rule report is the one of
# the same layout's own checks.
HANDOFF_DATABASE = $(HANDOFF_LAYOUT)/results/asap7/ipf/base/6_final.odb
HANDOFF_SPEF     = $(HANDOFF_LAYOUT)/final.spef
HANDOFF_RULES    = $(if $(filter build/eco,$(HANDOFF_LAYOUT)),eco-check-rules,check-rules)

HANDOFF_ORFS = taskset -c $(HANDOFF_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(LAYOUT)) LAYOUT_DIR=$(abspath $(LAYOUT)) \
               OPENROAD_EXE=$(shell command -v laypnr) NUM_CORES=$(HANDOFF_THREADS)

# $(call handoff_session,SCRIPT,LOG) runs a layout script on the final
# database and shows the end of its log where it fails.
handoff_session = HANDOFF_DATABASE=$(abspath $(HANDOFF_DATABASE)) HANDOFF_WORK=$(abspath $(HANDOFF_WORK)) \
                  $(HANDOFF_ORFS) run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(2) > /dev/null \
                  || { tail -20 $(LAYOUT_LOG)/$(2).log; exit 1; }

HANDOFF_VIEWS := $(addprefix $(HANDOFF)/,ipf.odb ipf.def ipf.gds ipf.lef ipf.v ipf_scan_chains.txt rules.rpt \
                   $(foreach corner,$(HANDOFF_CORNERS),ipf_$(corner).lib ipf_$(corner).spef) \
                   $(foreach mode,$(HANDOFF_MODES),ipf_$(mode).sdc))

.PHONY: handoff handoff-level handoff-views handoff-check-abstract handoff-check-model handoff-check-period

.SECONDEXPANSION:

# -----------------------------------------------------------------------------
# Database, GDS and rule report
# -----------------------------------------------------------------------------

$(HANDOFF)/ipf.odb: $$(HANDOFF_DATABASE)
	mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/ipf.def: $$(HANDOFF_DATABASE)
	mkdir -p $(HANDOFF)
	cp $(HANDOFF_LAYOUT)/final.def $@

$(HANDOFF)/ipf.gds: $$(HANDOFF_DATABASE)
	mkdir -p $(HANDOFF)
	cp $(HANDOFF_LAYOUT)/final.gds $@

$(HANDOFF)/rules.rpt: $$(HANDOFF_DATABASE) flow/rule_report.py
	$(MAKE) --no-print-directory $(HANDOFF_RULES)
	mkdir -p $(HANDOFF)
	cp $(HANDOFF_LAYOUT)/checks/rules.rpt $@

# -----------------------------------------------------------------------------
# Abstract and netlists
# -----------------------------------------------------------------------------

$(HANDOFF)/ipf.lef $(HANDOFF)/ipf.v $(HANDOFF_WORK)/ipf_wrapper.v &: $$(HANDOFF_DATABASE) flow/handoff_abstract.tcl
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	HANDOFF_LEF=$(abspath $(HANDOFF)/ipf.lef) HANDOFF_NETLIST=$(abspath $(HANDOFF)/ipf.v) \
	    HANDOFF_WRAPPER=$(abspath $(HANDOFF_WORK)/ipf_wrapper.v) \
	    $(call handoff_session,flow/handoff_abstract.tcl,handoff_abstract)

# The chains are traced by the scan rules' own script, then listed with their
# ports and flops.
$(HANDOFF)/ipf_scan_chains.txt: $$(HANDOFF_DATABASE) flow/scan_chains.tcl flow/handoff_chains.py
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	SCAN_DATABASE=$(HANDOFF_DATABASE) SCAN_CHAINS=$(HANDOFF_WORK)/chains.txt SCAN_FLOPS=$(HANDOFF_WORK)/chain_flops.txt \
	    taskset -c $(HANDOFF_CPUS) laypnr -threads $(HANDOFF_THREADS) -no_splash -exit flow/scan_chains.tcl \
	    > $(HANDOFF_WORK)/chains.log 2>&1 || { tail -5 $(HANDOFF_WORK)/chains.log; exit 1; }
	python3 flow/handoff_chains.py $(HANDOFF_WORK)/chains.txt $(HANDOFF_WORK)/chain_flops.txt $@

# -----------------------------------------------------------------------------
# Constraints of each mode
# -----------------------------------------------------------------------------

# The project's constraints are read at SS with the tree's arrivals, their
# budgets resolved and written out, then joined into a file that stands alone.
# That file is read back and must give the timer the same constraints.
# Each also gives the constraints for a timing model, without drivers and
# port delays.
$(HANDOFF)/ipf_%.sdc $(HANDOFF_WORK)/references_%.txt $(HANDOFF_WORK)/model_%.sdc: $$(HANDOFF_DATABASE) $$(HANDOFF_SPEF) \
        constraints/ipf_%.sdc flow/handoff_views.tcl flow/handoff_sdc.py
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	HANDOFF_STEP=sdc HANDOFF_CORNER=WC HANDOFF_PROJECT_SDC=$(abspath constraints/ipf_$*.sdc) \
	    HANDOFF_SPEF=$(abspath $(HANDOFF_SPEF)) HANDOFF_RAW_SDC=$(abspath $(HANDOFF_WORK)/raw_$*.sdc) \
	    HANDOFF_REFERENCES=$(abspath $(HANDOFF_WORK)/references_$*.txt) HANDOFF_PORTS=$(abspath $(HANDOFF_WORK)/ports_$*.txt) \
	    $(call handoff_session,flow/handoff_views.tcl,handoff_sdc_$*)
	python3 flow/handoff_sdc.py $(HANDOFF_WORK)/raw_$*.sdc $(HANDOFF_WORK)/references_$*.txt $(HANDOFF_WORK)/ports_$*.txt \
	    $* constraints/ipf_$*.sdc $(HANDOFF_WORK)/ipf_$*.sdc --model $(HANDOFF_WORK)/model_$*.sdc
	HANDOFF_STEP=reread HANDOFF_CORNER=WC HANDOFF_SDC=$(abspath $(HANDOFF_WORK)/ipf_$*.sdc) \
	    HANDOFF_REREAD_SDC=$(abspath $(HANDOFF_WORK)/reread_$*.sdc) \
	    $(call handoff_session,flow/handoff_views.tcl,handoff_reread_$*)
	python3 flow/compare_sdc.py $(HANDOFF_WORK)/raw_$*.sdc $(HANDOFF_WORK)/reread_$*.sdc
	cp $(HANDOFF_WORK)/ipf_$*.sdc $(HANDOFF)/ipf_$*.sdc

# -----------------------------------------------------------------------------
# Parasitics and timing model of each corner
# -----------------------------------------------------------------------------

# The kit has one rule set, so the one extraction of the final layout is
# handed off under each corner's name.
$(HANDOFF)/ipf_%.spef: $$(HANDOFF_SPEF)
	mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/ipf_%.lib $(HANDOFF_WORK)/flat_%.txt: $$(HANDOFF_DATABASE) $$(HANDOFF_SPEF) $(HANDOFF_WORK)/model_func.sdc \
        $(HANDOFF_WORK)/references_func.txt flow/handoff_views.tcl $(HANDOFF_SAMPLE)
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	HANDOFF_STEP=corner HANDOFF_CORNER=$(call handoff_corner,$*) HANDOFF_SPEF=$(abspath $(HANDOFF_SPEF)) HANDOFF_MODE=func \
	    HANDOFF_MODEL_SDC=$(abspath $(HANDOFF_WORK)/model_func.sdc) HANDOFF_REFERENCES=$(abspath $(HANDOFF_WORK)/references_func.txt) \
	    HANDOFF_SAMPLE=$(abspath $(HANDOFF_SAMPLE)) HANDOFF_LIB=$(abspath $(HANDOFF)/ipf_$*.lib) \
	    HANDOFF_FLAT=$(abspath $(HANDOFF_WORK)/flat_$*.txt) \
	    $(call handoff_session,flow/handoff_views.tcl,handoff_corner_$*)

# The grade's model at SS gives the minimum period with the grade's
# constraints. It is checked, not handed off, since its arcs equal those
# of the func model.
$(HANDOFF_WORK)/ipf_func_1100_SS.lib: $$(HANDOFF_DATABASE) $$(HANDOFF_SPEF) $(HANDOFF_WORK)/model_func_1100.sdc \
        $(HANDOFF_WORK)/references_func_1100.txt flow/handoff_views.tcl $(HANDOFF_SAMPLE)
	mkdir -p $(HANDOFF_WORK)
	HANDOFF_STEP=corner HANDOFF_CORNER=WC HANDOFF_SPEF=$(abspath $(HANDOFF_SPEF)) HANDOFF_MODE=func_1100 \
	    HANDOFF_MODEL_SDC=$(abspath $(HANDOFF_WORK)/model_func_1100.sdc) \
	    HANDOFF_REFERENCES=$(abspath $(HANDOFF_WORK)/references_func_1100.txt) \
	    HANDOFF_SAMPLE=$(abspath $(HANDOFF_SAMPLE)) HANDOFF_LIB=$(abspath $@) \
	    HANDOFF_FLAT=$(abspath $(HANDOFF_WORK)/flat_func_1100_SS.txt) \
	    $(call handoff_session,flow/handoff_views.tcl,handoff_corner_func_1100_SS)

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

# Each check reads the view named by its variable, so that it can be run on a
# damaged copy. The model's tables are interpolated over the output load and
# its values rounded to 0.01 ps, and the tolerance leaves room for both.
ABSTRACT_CHECK_LEF ?= $(HANDOFF)/ipf.lef
MODEL_CHECK_LIB    ?= $(HANDOFF)/ipf_SS.lib
MODEL_TOLERANCE    ?= 2.0

handoff-check-abstract: $(HANDOFF)/ipf.lef $(HANDOFF)/ipf.def flow/check_abstract.py
	python3 flow/check_abstract.py $(ABSTRACT_CHECK_LEF) $(HANDOFF)/ipf.def $(HANDOFF_WORK)/abstract_check.rpt

handoff-check-model: $(HANDOFF)/ipf_SS.lib $(HANDOFF_WORK)/flat_SS.txt $(HANDOFF_WORK)/ipf_wrapper.v \
        $(HANDOFF_WORK)/model_func.sdc flow/handoff_model_check.tcl flow/check_model.py
	rm -f $(HANDOFF_WORK)/model_SS.txt
	HANDOFF_CHECK_LIB=$(abspath $(MODEL_CHECK_LIB)) HANDOFF_WRAPPER=$(abspath $(HANDOFF_WORK)/ipf_wrapper.v) \
	    HANDOFF_MODEL_SDC=$(abspath $(HANDOFF_WORK)/model_func.sdc) \
	    HANDOFF_SAMPLE=$(abspath $(HANDOFF_SAMPLE)) HANDOFF_MODEL_TIMING=$(abspath $(HANDOFF_WORK)/model_SS.txt) \
	    $(call handoff_session,flow/handoff_model_check.tcl,handoff_model_check)
	python3 flow/check_model.py $(HANDOFF_WORK)/flat_SS.txt $(HANDOFF_WORK)/model_SS.txt \
	    --tolerance $(MODEL_TOLERANCE) --report $(HANDOFF_WORK)/model_check.rpt

# -----------------------------------------------------------------------------
# Hand-off
# -----------------------------------------------------------------------------

# The SS models' minimum period must fit the clock of each mode that runs
# the layout. MODEL_PERIOD_LIBS names the models, so that the check can be
# run on other views.
MODEL_PERIOD_LIBS ?= $(HANDOFF)/ipf_SS.lib $(if $(filter ipf,$(LEVEL)),$(HANDOFF_WORK)/ipf_func_1100_SS.lib)
PERIOD_SDCS       := $(HANDOFF)/ipf_func.sdc $(if $(filter ipf,$(LEVEL)),$(HANDOFF)/ipf_func_1100.sdc)

handoff-check-period: $(MODEL_PERIOD_LIBS) $(PERIOD_SDCS) flow/check_period.py
	python3 flow/check_period.py $(join $(addsuffix :,$(MODEL_PERIOD_LIBS)),$(PERIOD_SDCS)) \
	    --report $(HANDOFF_WORK)/period_check.rpt

handoff-views: $(HANDOFF_VIEWS)

handoff:
	status=0; \
	$(MAKE) --no-print-directory handoff-level || status=1; \
	$(MAKE) --no-print-directory LEVEL=ipf_compact handoff-level || status=1; \
	exit $$status

handoff-level: handoff-views
	status=0; \
	$(MAKE) --no-print-directory handoff-check-abstract || status=1; \
	$(MAKE) --no-print-directory handoff-check-model || status=1; \
	$(MAKE) --no-print-directory handoff-check-period || status=1; \
	cp $(HANDOFF_WORK)/abstract_check.rpt $(HANDOFF_WORK)/model_check.rpt $(HANDOFF_WORK)/period_check.rpt $(HANDOFF)/ \
	    2>/dev/null || status=1; \
	ls -l $(HANDOFF); \
	exit $$status
