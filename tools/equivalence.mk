# =============================================================================
# equivalence.mk : eqcheck proof of the placed netlist against the RTL
# =============================================================================

EQUIV_THREADS ?= 4
EQUIV_CPUS    ?=
EQUIV_WALL_S  ?= 600
EQUIV_DIR     := $(if $(filter ipf,$(LEVEL)),build/equivalence,$(LAYOUT)/equivalence)
EQUIV_NETLIST ?= $(LAYOUT)/results/asap7/ipf/base/3_3_place_gp_no_scan_out.v
EQUIV_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# The libraries of synthesis, SS LVT flops first and the macros last. The RTL
# instantiates kit cells (clock gate, clock mux), so the reference reads them
# too.
EQUIV_LIBS := $(foreach vt,LVT SLVT,$(addprefix $(EQUIV_LIB_DIR)/asap7sc7p5t_, \
                  SEQ_$(vt)_SS_nldm_220123.lib INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                  SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz)) \
              $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
              $(EQUIV_LIB_DIR)/fakeram7_64x256.lib $(EQUIV_LIB_DIR)/fakeram7_256x34.lib
EQUIV_COMMA   := ,
EQUIV_SPACE   := $(subst ,, )
EQUIV_LIBERTY := $(subst $(EQUIV_SPACE),$(EQUIV_COMMA)$(EQUIV_SPACE),$(strip $(patsubst %,'%',$(EQUIV_LIBS))))

EQUIV_TASKSET := $(if $(EQUIV_CPUS),taskset -c $(EQUIV_CPUS))

.PHONY: equivalence

# -----------------------------------------------------------------------------
# Reference, job and proof
# -----------------------------------------------------------------------------

# The checker refuses a path through a link and inputs in its own folder, so
# it runs in the real folder behind build/ with its inputs in in/. The scan
# outputs are tied to zero in the RTL and stitched in the netlist, so both
# sides leave them out. Only exit 0 is a proof: 2 means no answer.
$(EQUIV_DIR)/passed: $(RTL) $(EQUIV_NETLIST) build/synth/ipf.v tools/equivalence.yaml
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	TMPDIR=/tmp $(EQUIV_TASKSET) gatesyn ref --top ipf $(addprefix --lib ,$(EQUIV_LIBS)) \
	    --remove-port scan_out --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v \
	    $(RTL) > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	cp $(EQUIV_NETLIST) $(EQUIV_DIR)/in/netlist.v
	cp -r build/synth/stages $(EQUIV_DIR)/in/stages
	sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@WALL@|$(EQUIV_WALL_S)|' \
	    tools/equivalence.yaml > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_TASKSET) eqcheck --config job.yaml > run.log 2>&1 \
	    || { status=$$?; grep -i 'verdict\|error' run.log | tail -20; echo "equivalence: exit $$status"; exit 1; }
	grep -o 'Verdict: .*' $(EQUIV_DIR)/run.log | cut -c 1-100
	touch $@

equivalence: $(EQUIV_DIR)/passed

# -----------------------------------------------------------------------------
# New RTL against the previous release
# -----------------------------------------------------------------------------

# The previous release's RTL is taken from its commit. Its reference keeps
# the scan outputs, which the synthesized netlist ties low as the RTL does.
# Register arrays that the new RTL packs are words in the reference, so
# their flops are renamed as bits of those words for the checker to pair.
RELEASE_PREVIOUS ?= d2d3e21
RELEASE_EQUIV_DIR := build/release_equivalence

.PHONY: release-equivalence

$(RELEASE_EQUIV_DIR)/passed: $(RTL) build/synth/ipf.v tools/release_equivalence.yaml tools/release_names.py
	rm -rf $(RELEASE_EQUIV_DIR) && mkdir -p $(RELEASE_EQUIV_DIR)/in $(RELEASE_EQUIV_DIR)/previous
	git archive $(RELEASE_PREVIOUS) rtl | tar -x -C $(RELEASE_EQUIV_DIR)/previous
	TMPDIR=/tmp $(EQUIV_TASKSET) gatesyn ref --top ipf $(addprefix --lib ,$(EQUIV_LIBS)) \
	    --findings $(RELEASE_EQUIV_DIR)/in/findings.txt -o $(RELEASE_EQUIV_DIR)/in/previous.v \
	    $(RELEASE_EQUIV_DIR)/previous/rtl/ipf_pkg.sv \
	    $$(ls $(RELEASE_EQUIV_DIR)/previous/rtl/*.sv | grep -v '/ipf_pkg.sv$$') \
	    > $(RELEASE_EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(RELEASE_EQUIV_DIR)/ref.log; exit 1; }
	python3 tools/release_names.py $(RELEASE_EQUIV_DIR)/in/previous.v build/synth/ipf.v $(RELEASE_EQUIV_DIR)/in/netlist.v
	cp -r build/synth/stages $(RELEASE_EQUIV_DIR)/in/stages
	sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@WALL@|$(EQUIV_WALL_S)|' \
	    tools/release_equivalence.yaml > $(RELEASE_EQUIV_DIR)/job.yaml
	cd $$(realpath $(RELEASE_EQUIV_DIR)) && $(EQUIV_TASKSET) eqcheck --config job.yaml > run.log 2>&1 \
	    || { status=$$?; grep -i 'verdict\|differ' run.log | tail -20 | cut -c 1-300; echo "release equivalence: exit $$status"; exit 1; }
	grep -o 'Verdict: .*' $(RELEASE_EQUIV_DIR)/run.log | cut -c 1-100
	touch $@

release-equivalence: $(RELEASE_EQUIV_DIR)/passed
