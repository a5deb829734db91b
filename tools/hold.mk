# =============================================================================
# hold.mk : origin of the hold cells of a base layout, on laypnr
# =============================================================================

# make hold-correlation times the base's final layout under the flow's three
# views of its wires and under its own extraction, in modes func and shift at
# FF and func at SS, and writes the tables of record hold-2 into build/hold.
# Each laypnr session runs through the flow's run target, which gives it the
# platform's libraries, on PLACE_CPUS with PLACE_THREADS threads. The layout
# rules are read after this file, so their paths are named in the
# prerequisites by a second expansion.

HOLD_DIR    := $(if $(filter ipf,$(LEVEL)),build/hold,$(LAYOUT)/hold)
HOLD_VIEWS  := placement global_routing global_routing_fitted flow signoff
HOLD_CHECKS := ff_func ff_shift ss_func
HOLD_SETS   := a b c

hold_view       = $(firstword $(subst _ff_, ,$(subst _ss_, ,$(1))))
hold_analysis   = $(patsubst $(call hold_view,$(1))_%,%,$(1))
hold_parasitics = $(if $(filter flow,$(1)),$(abspath $(LAYOUT_RESULT)/6_final.spef),$(if $(filter signoff,$(1)),$(abspath $(LAYOUT)/final.spef),$(1)))
hold_corner     = $(if $(filter ff_%,$(1)),fast,slow)
hold_sdc        = $(abspath $(if $(filter %_shift,$(1)),$(SDC_SHIFT),$(SDC_FUNC)))
hold_check      = $(if $(filter ff_%,$(1)),min,max)

HOLD_SESSIONS := $(foreach view,$(HOLD_VIEWS),$(foreach check,$(HOLD_CHECKS),$(HOLD_DIR)/slack/$(view)_$(check).tsv))
HOLD_REPAIRS  := $(foreach removed,none cts,$(foreach set,$(HOLD_SETS),$(HOLD_DIR)/repair/inserted_$(removed)_$(set).tsv))

.PHONY: hold-correlation

# -----------------------------------------------------------------------------
# Slack of every endpoint under each view
# -----------------------------------------------------------------------------

# The estimates' SPEF files are written by the FF sessions of mode func, and
# the hold buffers' delays by the sign-off view's.
$(HOLD_SESSIONS): $(HOLD_DIR)/slack/%.tsv: $$(LAYOUT_RESULT)/6_final.odb $$(LAYOUT)/final.spef flow/hold_correlation.tcl
	mkdir -p $(HOLD_DIR)/slack
	$(ORFS) run RUN_SCRIPT=$(abspath flow/hold_correlation.tcl) RUN_LOG_NAME_STEM=hold_$* \
	    HOLD_DATABASE=$(abspath $(LAYOUT_RESULT)/6_final.odb) HOLD_PARASITICS=$(call hold_parasitics,$(call hold_view,$*)) \
	    HOLD_CORNER=$(call hold_corner,$(call hold_analysis,$*)) HOLD_SDC=$(call hold_sdc,$(call hold_analysis,$*)) \
	    HOLD_CHECK=$(call hold_check,$(call hold_analysis,$*)) HOLD_ENDPOINTS=$(abspath $@) \
	    HOLD_ESTIMATE_SPEF=$(if $(filter placement_ff_func global_routing_ff_func global_routing_fitted_ff_func,$*),$(abspath $(HOLD_DIR)/slack/estimate_$(call hold_view,$*).spef),none) \
	    HOLD_BUFFER_DELAYS=$(if $(filter signoff_ff_func,$*),$(abspath $(HOLD_DIR)/slack/hold_buffer_delays.tsv),none) \
	    > /dev/null

# -----------------------------------------------------------------------------
# Candidate cells and the repair's choice
# -----------------------------------------------------------------------------

$(HOLD_DIR)/cells/cells_%.tsv: flow/hold_cells.tcl
	mkdir -p $(HOLD_DIR)/cells
	$(ORFS) run RUN_SCRIPT=$(abspath flow/hold_cells.tcl) RUN_LOG_NAME_STEM=hold_cells_$* \
	    HOLD_CORNER=$(if $(filter FF,$*),fast,slow) HOLD_SLEW=$(if $(filter FF,$*),10,20) HOLD_CELLS_OUT=$(abspath $@) > /dev/null

# The clock tree step's hold buffers are listed by the buffer table.
$(HOLD_DIR)/tables/buffers.txt $(HOLD_DIR)/cts_hold_buffers.txt &: $(HOLD_DIR)/slack/signoff_ff_func.tsv scripts/hold_correlation.py
	mkdir -p $(HOLD_DIR)/tables
	python3 scripts/hold_correlation.py buffers $(LAYOUT_RESULT) --delays $(HOLD_DIR)/slack/hold_buffer_delays.tsv \
	    --stage 4_cts --stage-list $(HOLD_DIR)/cts_hold_buffers.txt > $(HOLD_DIR)/tables/buffers.txt

$(HOLD_REPAIRS): $(HOLD_DIR)/repair/inserted_%.tsv: $$(LAYOUT_RESULT)/4_cts.odb $(HOLD_DIR)/cts_hold_buffers.txt flow/hold_repair.tcl
	mkdir -p $(HOLD_DIR)/repair
	$(ORFS) run RUN_SCRIPT=$(abspath flow/hold_repair.tcl) RUN_LOG_NAME_STEM=hold_repair_$* \
	    HOLD_DATABASE=$(abspath $(LAYOUT_RESULT)/4_cts.odb) HOLD_CORNER=fast HOLD_SDC=$(abspath $(SDC_FUNC)) \
	    HOLD_CELLS=$(lastword $(subst _, ,$*)) \
	    HOLD_REMOVE=$(if $(filter cts_%,$*),$(abspath $(HOLD_DIR)/cts_hold_buffers.txt)) HOLD_INSERTED=$(abspath $@) > /dev/null

# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

hold-correlation: $(HOLD_SESSIONS) $(HOLD_DIR)/cells/cells_FF.tsv $(HOLD_DIR)/cells/cells_SS.tsv \
        $(HOLD_DIR)/tables/buffers.txt $(HOLD_REPAIRS) scripts/hold_correlation.py
	python3 scripts/hold_correlation.py layers --layout $(LAYOUT)/final.def --layer-rc $(FLOW_HOME)/platforms/asap7/setRC.tcl \
	    --placement $(HOLD_DIR)/slack/estimate_placement.spef --global-routing $(HOLD_DIR)/slack/estimate_global_routing.spef \
	    --spef "flow SPEF=$(LAYOUT_RESULT)/6_final.spef" --spef "sign-off=$(LAYOUT)/final.spef" > $(HOLD_DIR)/tables/layers.txt
	python3 scripts/hold_correlation.py slack $(HOLD_DIR)/slack > $(HOLD_DIR)/tables/slack.txt
	python3 scripts/hold_correlation.py errors $(HOLD_DIR)/slack > $(HOLD_DIR)/tables/errors.txt
	python3 scripts/hold_correlation.py cells $(HOLD_DIR)/cells/cells_FF.tsv $(HOLD_DIR)/cells/cells_SS.tsv > $(HOLD_DIR)/tables/cells.txt
	for removed in none cts; do \
	    python3 scripts/hold_correlation.py repair $(foreach set,$(HOLD_SETS),$(set)=$(HOLD_DIR)/repair/inserted_$${removed}_$(set).tsv) \
	        > $(HOLD_DIR)/tables/repair_$$removed.txt; \
	done
	python3 scripts/hold_margins.py $(HOLD_DIR)/slack > $(HOLD_DIR)/tables/margins.txt
	head -n 30 $(HOLD_DIR)/tables/errors.txt
	cat $(HOLD_DIR)/tables/margins.txt

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------

# The hold cells of the final layout by the class of the pins they end at.
# LAYOUT_RUN names the run that made the layout.
.PHONY: hold-picture

hold-picture: $$(LAYOUT_RESULT)/6_final.odb scripts/hold_correlation.py flow/hold_picture.py
	@test -n "$(LAYOUT_RUN)" || { echo "hold-picture: name the layout run, make hold-picture LAYOUT_RUN=NAME"; exit 1; }
	mkdir -p $(HOLD_DIR)/tables
	python3 scripts/hold_correlation.py buffers $(LAYOUT_RESULT) --classes $(HOLD_DIR)/classes.tsv \
	    > $(HOLD_DIR)/tables/buffers_final.txt
	python3 flow/hold_picture.py $(LAYOUT)/final.def $(HOLD_DIR)/classes.tsv $(LAYOUT_RUN) doc/hold_cells$(PICTURE_SUFFIX).png $(PICTURE_LEFS)
