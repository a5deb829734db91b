# =============================================================================
# synth.mk : gatesyn synthesis and cell count rules
# =============================================================================

SYNTH_THREADS ?= 4
SYNTH_CPUS    ?=
DEPTHS        ?= 4 5 6 7 8

SYNTH_INPUTS := $(RTL) $(SDC_FUNC) tools/synthesis.tcl
GATESYN      := TMPDIR=/tmp SYNTH_THREADS=$(SYNTH_THREADS) $(if $(SYNTH_CPUS),taskset -c $(SYNTH_CPUS)) gatesyn

# -----------------------------------------------------------------------------
# Netlist for the layout
# -----------------------------------------------------------------------------

.PHONY: synth counts depth-counts
synth: build/synth/ipf.v
counts: build/synth/counts.rst

build/synth/ipf.v: $(call stamp,synth,$(SYNTH_INPUTS))
	mkdir -p build/synth
	$(GATESYN) tools/synthesis.tcl rtl build/synth flat > build/synth/synth.log 2>&1 || { tail -20 build/synth/synth.log; exit 1; }

build/synth/grouped/cell_usage.txt: $(call stamp,synth,$(SYNTH_INPUTS))
	mkdir -p build/synth/grouped
	$(GATESYN) tools/synthesis.tcl rtl build/synth/grouped grouped > build/synth/grouped/synth.log 2>&1 || { tail -20 build/synth/grouped/synth.log; exit 1; }

build/synth/counts.rst: build/synth/ipf.v build/synth/grouped/cell_usage.txt tools/unit_counts.py
	python3 tools/unit_counts.py --flat build/synth/cell_usage.txt --grouped build/synth/grouped/cell_usage.txt > $@
	cat $@

# -----------------------------------------------------------------------------
# Replay depth trials
# -----------------------------------------------------------------------------

# Each depth is synthesized from a scratch copy of the RTL whose package
# parameter DEPTH is changed. The sources stay at their own depth.
define depth_rules
build/synth/depth$(1)/ipf.v: $(call stamp,synth_depth$(1),$(SYNTH_INPUTS),DEPTH=$(1))
	rm -rf build/synth/depth$(1) && mkdir -p build/synth/depth$(1)/rtl
	cp $(RTL) build/synth/depth$(1)/rtl/
	sed -i -E 's/(parameter +int +DEPTH +=) *[0-9]+/\1 $(1)/' build/synth/depth$(1)/rtl/ipf_pkg.sv
	grep -q -E 'parameter +int +DEPTH += $(1);' build/synth/depth$(1)/rtl/ipf_pkg.sv
	$(GATESYN) tools/synthesis.tcl build/synth/depth$(1)/rtl build/synth/depth$(1) flat > build/synth/depth$(1)/synth.log 2>&1
	$(GATESYN) tools/synthesis.tcl build/synth/depth$(1)/rtl build/synth/depth$(1)/grouped grouped > build/synth/depth$(1)/grouped.log 2>&1

build/synth/depth$(1)/counts.rst: build/synth/depth$(1)/ipf.v tools/unit_counts.py
	python3 tools/unit_counts.py --flat build/synth/depth$(1)/cell_usage.txt --grouped build/synth/depth$(1)/grouped/cell_usage.txt > $$@
endef
$(foreach depth,$(DEPTHS),$(eval $(call depth_rules,$(depth))))

depth-counts: $(foreach depth,$(DEPTHS),build/synth/depth$(depth)/counts.rst)
	python3 tools/unit_counts.py --table $(foreach depth,$(DEPTHS),$(depth)=build/synth/depth$(depth))
