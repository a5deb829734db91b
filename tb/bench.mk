# =============================================================================
# bench.mk : build and runs of the top-level testbench
# =============================================================================

BENCH_DIR     := build/tb
BENCH_THREADS ?= 4
BENCH_CPUS    ?= 8-11
BENCH_PERIOD  := +period_ns=1
BENCH_RTL     ?= rtl/ipf_pkg.sv $(filter-out rtl/ipf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MACROS  ?= $(sort $(wildcard model/macros/*.sv))
BENCH_SOURCES := tb/ipf_tb.sv
BENCH_BINARY  := $(BENCH_DIR)/Vipf_tb
BENCH_CELLS   := $(BENCH_DIR)/kit_cells.v
BENCH_KIT_SEQ := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Runs, with the extra plusargs of each
BENCH_RUNS := workload latency credit_stall index_stream link_reset \
              reset_release reset_edges reset_random axi wrap
BENCH_ARGS_reset_random := +verilator+rand+reset+2

# -----------------------------------------------------------------------------
# Clock gate cell model
# -----------------------------------------------------------------------------

# The kit ships a simulation model of the RVT clock gate only. Its function is
# that of the LVT cell, so the model is copied under the LVT name into the
# build folder.
$(BENCH_CELLS): $(BENCH_KIT_SEQ)
	mkdir -p $(BENCH_DIR)
	{ echo '`timescale 1ns/10ps'; \
	  awk '/^primitive altos_latch \(/{f=1} f{print} f&&/^endprimitive/{exit}' $<; \
	  awk '/^module ICGx1_ASAP7_75t_R/{f=1} f{print} f&&/^endmodule/{exit}' $< \
	    | sed 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/'; } > $@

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
