# =============================================================================
# scan.mk : scan shift simulation, on poppy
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

.PHONY: scan-sim scan-sim-mutant scan-copy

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
