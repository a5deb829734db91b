# =============================================================================
# scan.mk : scan shift and reset simulations, on poppy
# =============================================================================

SCAN_DIR      ?= build/scan
SCAN_CPUS     ?= 0-3
SCAN_THREADS  ?= 4
SCAN_SEED     ?= 1
SCAN_STAGE    ?= 6_final
SCAN_NETLIST  := $(SCAN_DIR)/netlist/$(SCAN_STAGE).v
SCAN_DATABASE := $(SCAN_DIR)/netlist/$(SCAN_STAGE).odb
SCAN_CHAINS   := $(SCAN_DIR)/chains.txt
SCAN_FLOPS    := $(SCAN_DIR)/chain_flops.txt
SCAN_CELLS    := $(SCAN_DIR)/cells.v
SCAN_KIT_DIR  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_BENCH    := tb/ipf_ports.svh

# Four-state simulation of netlists with the kit's cell models, timing off
POPPY := taskset -c $(SCAN_CPUS) poppy sim --threads $(SCAN_THREADS) --seed $(SCAN_SEED) -nospecify -Itb

.PHONY: scan-sim scan-sim-mutant scan-copy xcheck xcheck-rtl xcheck-synth xcheck-routed xcheck-mutant

# -----------------------------------------------------------------------------
# Netlist with stitched chains
# -----------------------------------------------------------------------------

# The routed netlist and its database are copied once, so that a layout run
# that rewrites the stage cannot change them under a simulation. They are
# taken again by make scan-copy. The layout is built only where the stage is
# missing.
$(SCAN_NETLIST) $(SCAN_DATABASE) &:
	test -e $(LAYOUT_RESULT)/$(SCAN_STAGE).v || $(MAKE) --no-print-directory $(LAYOUT_RESULT)/$(SCAN_STAGE).odb
	mkdir -p $(SCAN_DIR)/netlist
	cp $(LAYOUT_RESULT)/$(SCAN_STAGE).odb $(SCAN_DATABASE)
	cp $(LAYOUT_RESULT)/$(SCAN_STAGE).v $(SCAN_NETLIST)

scan-copy:
	rm -f $(SCAN_NETLIST) $(SCAN_DATABASE)
	$(MAKE) --no-print-directory $(SCAN_NETLIST)

# Chain list traced in the database
$(SCAN_CHAINS) $(SCAN_FLOPS) &: $(SCAN_DATABASE) flow/scan_chains.tcl
	SCAN_DATABASE=$(SCAN_DATABASE) SCAN_CHAINS=$(SCAN_CHAINS) SCAN_FLOPS=$(SCAN_FLOPS) \
	    taskset -c $(SCAN_CPUS) laypnr -no_splash -exit flow/scan_chains.tcl > $(SCAN_DIR)/chains.log 2>&1 \
	    || { tail -5 $(SCAN_DIR)/chains.log; exit 1; }
	grep FLW-0913 $(SCAN_DIR)/chains.log

$(SCAN_CELLS): $(SCAN_NETLIST) tb/kit_models.py
	python3 tb/kit_models.py $(SCAN_NETLIST) --kit $(SCAN_KIT_DIR) -o $@

# -----------------------------------------------------------------------------
# Scan shift
# -----------------------------------------------------------------------------

SCAN_SIM_INPUTS := $(SCAN_CELLS) $(MACRO_MODELS) $(SCAN_CHAINS) tb/scan_tb.sv $(SCAN_BENCH)

# $(call scan_sim,NETLIST,LOG) shifts the patterns through every chain.
scan_sim = $(POPPY) $(SCAN_CELLS) $(MACRO_MODELS) $(1) tb/scan_tb.sv --top scan_tb \
           +chains=$(SCAN_CHAINS) +seed=$(SCAN_SEED) > $(2) 2>&1

scan-sim: $(SCAN_SIM_INPUTS) $(SCAN_NETLIST)
	$(call scan_sim,$(SCAN_NETLIST),$(SCAN_DIR)/scan_sim.log) || { tail -25 $(SCAN_DIR)/scan_sim.log; exit 1; }
	sed -n '/^chain  length/,$$p' $(SCAN_DIR)/scan_sim.log

# The same shift on a copy of the netlist in which two flops of chains 3 and
# 9 have their scan inputs swapped. The target passes only where the shift
# test fails.
SCAN_MUTANT := $(SCAN_DIR)/mutant/$(SCAN_STAGE).v

scan-sim-mutant: $(SCAN_SIM_INPUTS) $(SCAN_NETLIST) $(SCAN_FLOPS) tb/swap_links.py
	mkdir -p $(dir $(SCAN_MUTANT))
	python3 tb/swap_links.py $(SCAN_NETLIST) $(SCAN_FLOPS) 3:100 9:700 -o $(SCAN_MUTANT)
	! $(call scan_sim,$(SCAN_MUTANT),$(SCAN_DIR)/mutant/scan_sim.log)
	grep -m 4 '^chain [0-9]*:' $(SCAN_DIR)/mutant/scan_sim.log
	grep '^ERROR.*SCAN FAIL' $(SCAN_DIR)/mutant/scan_sim.log

# -----------------------------------------------------------------------------
# Unknown outputs after reset
# -----------------------------------------------------------------------------

# The RTL, a netlist synthesized from it in a folder of its own (so that the
# check never puts the layout's netlist out of date), and the routed netlist,
# whose chains are flushed for the longest chain's length before scan_out is
# checked.
XCHECK_DIR     := $(SCAN_DIR)/xcheck
XCHECK_SYNTH   := $(XCHECK_DIR)/synth/ipf.v
XCHECK_INPUTS  := tb/xcheck_tb.sv $(SCAN_BENCH) $(MACRO_MODELS)
XCHECK_RUNS    := rtl synth routed

# $(call xcheck_sim,CELLS,SOURCES,LOG,PLUSARGS)
xcheck_sim = $(POPPY) $(1) $(MACRO_MODELS) $(2) tb/xcheck_tb.sv --top xcheck_tb $(4) > $(3) 2>&1

$(XCHECK_DIR)/rtl_cells.v: $(RTL) tb/kit_models.py
	mkdir -p $(XCHECK_DIR)
	python3 tb/kit_models.py $(RTL) --kit $(SCAN_KIT_DIR) -o $@

$(XCHECK_SYNTH): $(call stamp,xcheck_synth,$(RTL) $(SDC_FUNC) tools/synthesis.tcl)
	mkdir -p $(dir $@)
	TMPDIR=/tmp SYNTH_THREADS=$(SCAN_THREADS) taskset -c $(SCAN_CPUS) gatesyn tools/synthesis.tcl rtl $(dir $@) flat \
	    > $(dir $@)synth.log 2>&1 || { tail -20 $(dir $@)synth.log; exit 1; }

$(XCHECK_DIR)/synth/cells.v: $(XCHECK_SYNTH) tb/kit_models.py
	python3 tb/kit_models.py $(XCHECK_SYNTH) --kit $(SCAN_KIT_DIR) -o $@

xcheck-rtl: $(XCHECK_DIR)/rtl_cells.v $(RTL) $(XCHECK_INPUTS)
	$(call xcheck_sim,$(XCHECK_DIR)/rtl_cells.v,$(RTL),$(XCHECK_DIR)/rtl.log)

xcheck-synth: $(XCHECK_DIR)/synth/cells.v $(XCHECK_SYNTH) $(XCHECK_INPUTS)
	$(call xcheck_sim,$(XCHECK_DIR)/synth/cells.v,$(XCHECK_SYNTH),$(XCHECK_DIR)/synth.log)

xcheck-routed: $(SCAN_CELLS) $(SCAN_NETLIST) $(SCAN_CHAINS) $(XCHECK_INPUTS)
	$(call xcheck_sim,$(SCAN_CELLS),$(SCAN_NETLIST),$(XCHECK_DIR)/routed.log,\
	    +flush_cycles=$$(awk '!/^#/ && $$2 > longest {longest = $$2} END {print longest}' $(SCAN_CHAINS)))

xcheck:
	@mkdir -p $(XCHECK_DIR)
	@failed=0; \
	for run in $(XCHECK_RUNS); do \
	    start=$$(date +%s.%N); \
	    $(MAKE) --no-print-directory xcheck-$$run > $(XCHECK_DIR)/$$run.make.log 2>&1 || failed=1; \
	    seconds=$$(awk "BEGIN {print $$(date +%s.%N) - $$start}"); \
	    verdict=$$(grep -h -o 'XCHECK [A-Z]*:.*' $(XCHECK_DIR)/$$run.log 2>/dev/null | tail -1); \
	    printf '%-7s %6.1f s  %s\n' $$run $$seconds "$${verdict:-no verdict, see $(XCHECK_DIR)/$$run.make.log}"; \
	    grep '^cycle' $(XCHECK_DIR)/$$run.log 2>/dev/null | head -5 | sed 's/^/    /' || true; \
	done; \
	exit $$failed

# The RTL run again with the reset of axi_bvalid's register taken out of a
# scratch copy of the AXI slave. The target passes only where the check fails.
XCHECK_MUTANT := $(XCHECK_DIR)/mutant

xcheck-mutant: $(XCHECK_DIR)/rtl_cells.v $(RTL) $(XCHECK_INPUTS)
	rm -rf $(XCHECK_MUTANT) && mkdir -p $(XCHECK_MUTANT)
	cp $(RTL) $(XCHECK_MUTANT)/
	sed -i "/^      bvalid_q  <= 1'b0;$$/d" $(XCHECK_MUTANT)/ipf_axi_slave.sv
	test $$(diff rtl/ipf_axi_slave.sv $(XCHECK_MUTANT)/ipf_axi_slave.sv | grep -c '^<') -eq 1
	! $(call xcheck_sim,$(XCHECK_DIR)/rtl_cells.v,$(addprefix $(XCHECK_MUTANT)/,$(notdir $(RTL))),$(XCHECK_MUTANT)/sim.log)
	grep -m 3 '^cycle' $(XCHECK_MUTANT)/sim.log
	grep '^ERROR.*XCHECK FAIL' $(XCHECK_MUTANT)/sim.log
