# =============================================================================
# bench.mk : build and runs of the top-level testbench
# =============================================================================

BENCH_DIR     ?= build/tb
BENCH_THREADS ?= 4
BENCH_CPUS    ?= 8-11
BENCH_PERIOD  := +period_ns=1
BENCH_RTL     ?= rtl/ipf_pkg.sv $(filter-out rtl/ipf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MACROS  ?= $(sort $(wildcard model/macros/*.sv))
BENCH_SOURCES := tb/ipf_tb.sv
BENCH_BINARY  := $(BENCH_DIR)/Vipf_tb
BENCH_CELLS   := $(BENCH_DIR)/kit_cells.v
BENCH_KIT_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# Runs, with the extra plusargs of each
BENCH_RUNS := workload latency credit_stall index_stream link_reset \
              reset_release reset_edges reset_random axi wrap
BENCH_ARGS_reset_random := +verilator+rand+reset+2

# -----------------------------------------------------------------------------
# Kit cell models
# -----------------------------------------------------------------------------

# Kit cells that the RTL instantiates, as cell:file of the kit's models. The
# kit ships simulation models of its RVT cells only. Their function is that of
# the LVT cells, so each model is copied under the LVT name into the build
# folder.
BENCH_KIT_CELLS := ICGx1:asap7sc7p5t_SEQ_RVT_TT_220101.v \
                   INVx2:asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                   AO22x2:asap7sc7p5t_AO_RVT_TT_201020.v

$(BENCH_CELLS): $(addprefix $(BENCH_KIT_DIR)/,$(sort $(foreach cell,$(BENCH_KIT_CELLS),$(word 2,$(subst :, ,$(cell))))))
	mkdir -p $(BENCH_DIR)
	{ echo '`timescale 1ns/10ps'; \
	  awk '/^primitive altos_latch \(/{f=1} f{print} f&&/^endprimitive/{exit}' $(BENCH_KIT_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v; \
	  for pair in $(BENCH_KIT_CELLS); do \
	    cell=$${pair%%:*}; \
	    awk "/^module $${cell}_ASAP7_75t_R/{f=1} f{print} f&&/^endmodule/{exit}" $(BENCH_KIT_DIR)/$${pair#*:} \
	      | sed "s/$${cell}_ASAP7_75t_R/$${cell}_ASAP7_75t_L/"; \
	  done; } > $@

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_SOURCES) $(BENCH_CELLS)
	mkdir -p $(BENCH_DIR)
	taskset -c $(BENCH_CPUS) verilator --binary --timing --x-initial unique --x-assign unique \
	  -Wno-fatal -Wno-lint -Wno-style --top-module ipf_tb -j $(BENCH_THREADS) \
	  --Mdir $(BENCH_DIR)/obj -o ../Vipf_tb \
	  $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_CELLS) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -30 $(BENCH_DIR)/build.log; exit 1; }

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

.PHONY: bench bench-build
bench-build: $(BENCH_BINARY)

bench: $(BENCH_BINARY)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  case $$run in reset_random) extra='$(BENCH_ARGS_reset_random)' ;; *) extra='' ;; esac; \
	  log=$(BENCH_DIR)/$$run.log; \
	  start=$$(date +%s.%N); \
	  taskset -c $(BENCH_CPUS) $(BENCH_BINARY) +test=$$run $$extra $(BENCH_PERIOD) > $$log 2>&1 || true; \
	  seconds=$$(awk "BEGIN{print $$(date +%s.%N) - $$start}"); \
	  verdict=$$(grep '^BENCH ' $$log | tail -1 || true); \
	  printf '%-14s %-11s %6.2f s\n' $$run "$${verdict:-NO VERDICT}" $$seconds; \
	  grep '^FIGURE' $$log | sed 's/^/    /' || true; \
	  if [ "$$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error' $$log; then \
	    grep -m 5 '^ERROR\|%Error' $$log | sed 's/^/    /' || true; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
