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
              reset_release reset_edges reset_random axi wrap \
              stream_owner next_line read_table line_wait
BENCH_ARGS_reset_random := +verilator+rand+reset+2

# -----------------------------------------------------------------------------
# Kit cell models
# -----------------------------------------------------------------------------

# Kit cells that the RTL instantiates, as cell:file of the kit's models. The
# kit ships simulation models of its RVT cells only. Their function is that of
# the LVT cells, so each model is copied under the LVT name into the build
# folder.
BENCH_KIT_CELLS := ICGx5:asap7sc7p5t_SEQ_RVT_TT_220101.v \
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

bench: $(BENCH_BINARY) bench-extra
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

# -----------------------------------------------------------------------------
# Benches of the same top beyond the main one
# -----------------------------------------------------------------------------

# Each extra bench has its own binary, and make bench runs them before the
# main bench's runs. A bench's runs are listed in BENCH_EXTRA_RUNS_<bench>,
# and a bench without that list has one run, named after the bench.
BENCH_EXTRA := queue_full corner
BENCH_EXTRA_RUNS_corner := held_flush held_disable disabled_ready credit_core \
                           credit_cache credit_reset alias_depth shared_blocks

bench_extra_runs = $(or $(BENCH_EXTRA_RUNS_$(1)),$(1))

define bench_extra_rules
$(BENCH_DIR)/$(1)/V$(1)_tb: $(BENCH_RTL) $(BENCH_MACROS) tb/$(1)_tb.sv tb/ipf_ports.svh $(BENCH_CELLS)
	mkdir -p $(BENCH_DIR)/$(1)
	taskset -c $(BENCH_CPUS) verilator --binary --timing --x-initial unique --x-assign unique \
	  -Wno-fatal -Wno-lint -Wno-style --top-module $(1)_tb -j $(BENCH_THREADS) -Itb \
	  --Mdir $(BENCH_DIR)/$(1)/obj -o ../V$(1)_tb \
	  $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_CELLS) tb/$(1)_tb.sv > $(BENCH_DIR)/$(1)/build.log 2>&1 \
	  || { tail -30 $(BENCH_DIR)/$(1)/build.log; exit 1; }
endef
$(foreach bench,$(BENCH_EXTRA),$(eval $(call bench_extra_rules,$(bench))))

.PHONY: bench-extra
bench-extra: $(foreach bench,$(BENCH_EXTRA),$(BENCH_DIR)/$(bench)/V$(bench)_tb)
	@failed=0; \
	for pair in $(foreach bench,$(BENCH_EXTRA),$(addprefix $(bench):,$(call bench_extra_runs,$(bench)))); do \
	  bench=$${pair%%:*}; \
	  run=$${pair#*:}; \
	  log=$(BENCH_DIR)/$$bench/$$run.log; \
	  start=$$(date +%s.%N); \
	  taskset -c $(BENCH_CPUS) $(BENCH_DIR)/$$bench/V$${bench}_tb +test=$$run $(BENCH_PERIOD) > $$log 2>&1 || true; \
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

# -----------------------------------------------------------------------------
# Workload at two replay depths
# -----------------------------------------------------------------------------

# Each depth runs from a scratch copy of the RTL whose package parameter DEPTH
# is changed, with cases generated by the model at that depth. The prefetch
# rates of the workload must agree within 2%, and so must the line cache
# accesses (LINE_CACHE_HITS plus READS) per line's worth of prefetches, seven
# blocks. The walk starts new streams and repeats its windows, so that figure
# is above one at any depth, and a depth that reads a line more than once
# raises it. It counts line requests rather than SRAM cycles (lookups that
# miss, fills and retries are left out), and a visit to a line yields about
# six prefetches, not seven, so it is a comparison between depths only.
DEPTH_RATES_DIR    := build/depth-rates
DEPTH_RATES_DEPTHS := 4 8
DEPTH_RATES_SEEDS  ?= $(shell seq 1 16)

# One run's rate swings by about 12% with the seed, because the walk's
# returns to old windows find their index entries overwritten at random and
# then wait out the stream timeout. The figures are therefore summed over
# the seeds in DEPTH_RATES_SEEDS.
define depth_rates_rules
$(DEPTH_RATES_DIR)/$(1)/built: $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_SOURCES) model/ipf_model.py
	rm -rf $(DEPTH_RATES_DIR)/$(1) && mkdir -p $(DEPTH_RATES_DIR)/$(1)/rtl
	cp $(BENCH_RTL) $(DEPTH_RATES_DIR)/$(1)/rtl/
	sed -i -E 's/(parameter +int +DEPTH +=) *[0-9]+/\1 $(1)/' $(DEPTH_RATES_DIR)/$(1)/rtl/ipf_pkg.sv
	grep -q -E 'parameter +int +DEPTH += $(1);' $(DEPTH_RATES_DIR)/$(1)/rtl/ipf_pkg.sv
	python3 model/ipf_model.py gen $(DEPTH_RATES_DIR)/$(1)/tests/cases \
	  --package $(DEPTH_RATES_DIR)/$(1)/rtl/ipf_pkg.sv > $(DEPTH_RATES_DIR)/$(1)/cases.log
	$(MAKE) --no-print-directory bench-build BENCH_DIR=$(DEPTH_RATES_DIR)/$(1) \
	  BENCH_RTL="$(addprefix $(DEPTH_RATES_DIR)/$(1)/,$(BENCH_RTL))"
	touch $$@

$(DEPTH_RATES_DIR)/$(1)/workload.log: $(DEPTH_RATES_DIR)/$(1)/built
	rm -f $(DEPTH_RATES_DIR)/$(1)/workload*.log
	cd $(DEPTH_RATES_DIR)/$(1) && for seed in $(DEPTH_RATES_SEEDS); do \
	  taskset -c $(BENCH_CPUS) ./Vipf_tb +test=workload $(BENCH_PERIOD) +verilator+seed+$$$$seed > workload_$$$$seed.log 2>&1 || true; \
	  grep -q '^BENCH PASS' workload_$$$$seed.log || { grep -m 5 '^ERROR' workload_$$$$seed.log; echo "workload at DEPTH $(1), seed $$$$seed failed"; exit 1; }; \
	done
	cat $(foreach seed,$(DEPTH_RATES_SEEDS),$(DEPTH_RATES_DIR)/$(1)/workload_$(seed).log) > $$@
endef
$(foreach depth,$(DEPTH_RATES_DEPTHS),$(eval $(call depth_rates_rules,$(depth))))

.PHONY: depth-rates
depth-rates: $(foreach depth,$(DEPTH_RATES_DEPTHS),$(DEPTH_RATES_DIR)/$(depth)/workload.log)
	@for depth in $(DEPTH_RATES_DEPTHS); do \
	  for seed in $(DEPTH_RATES_SEEDS); do \
	    log=$(DEPTH_RATES_DIR)/$$depth/workload_$$seed.log; \
	    rate=$$(awk '/^FIGURE prefetches_per_cycle/{print $$3}' $$log); \
	    hits=$$(sed -n 's/^counters: .*line cache hits \([0-9]*\).*/\1/p' $$log); \
	    reads=$$(sed -n 's/^counters: .*reads \([0-9]*\),.*/\1/p' $$log); \
	    sent=$$(sed -n 's/^lines checked .*prefetches \([0-9]*\),.*/\1/p' $$log); \
	    echo "$$depth $$rate $$hits $$reads $$sent"; \
	  done; \
	done | awk '{ \
	    if (NF != 5) { print "figures missing at DEPTH " $$1; bad = 1; next } \
	    if (!($$1 in runs)) order[++depths] = $$1; \
	    runs[$$1]++; rate[$$1] += $$2; hits[$$1] += $$3; reads[$$1] += $$4; sent[$$1] += $$5 \
	  } \
	  END { \
	    if (bad || depths != 2) { print "figures missing"; exit 1 } \
	    for (i = 1; i <= 2; i++) { \
	      d = order[i]; mean[i] = rate[d] / runs[d]; access[i] = (hits[d] + reads[d]) * 7 / sent[d]; \
	      printf "DEPTH %s: %.3f prefetches per cycle over %d seeds, %d line cache hits, %d reads, %d prefetches, %.3f accesses per line\n", \
	             d, mean[i], runs[d], hits[d], reads[d], sent[d], access[i] \
	    } \
	    rates = (mean[1] > mean[2] ? mean[1] - mean[2] : mean[2] - mean[1]) / mean[1]; \
	    accesses = (access[1] > access[2] ? access[1] - access[2] : access[2] - access[1]) / access[1]; \
	    printf "prefetch rates differ by %.1f%%, accesses per line by %.1f%%\n", 100 * rates, 100 * accesses; \
	    if (rates > 0.02) { print "prefetch rates differ by more than 2%"; bad = 1 } \
	    if (accesses > 0.02) { print "line cache accesses per line differ by more than 2%"; bad = 1 } \
	    exit bad \
	  }'


# -----------------------------------------------------------------------------
# Stated rates at each replay depth
# -----------------------------------------------------------------------------

# The workload and latency runs at each depth give the four figures of the
# specification's throughput table, against its limits. Depths 4 and 8 use
# the builds of depth-rates, and any other depth is built by the same rules.
DEPTH_FIGURES_DEPTHS  := 4 6 8
DEPTH_FIGURES_RETIRES := 4.0
DEPTH_FIGURES_MISSES  := 4.0
DEPTH_FIGURES_PEAK    := 4
DEPTH_FIGURES_LATENCY := 8

# The simulator picks a random seed unless one is given, so one is fixed.
# These figures are bounds of the design rather than means over the walk,
# so a single seed is enough.
DEPTH_FIGURES_SEED ?= 1

$(foreach depth,$(filter-out $(DEPTH_RATES_DEPTHS),$(DEPTH_FIGURES_DEPTHS)),$(eval $(call depth_rates_rules,$(depth))))

.PHONY: depth-figures
depth-figures: $(foreach depth,$(DEPTH_FIGURES_DEPTHS),$(DEPTH_RATES_DIR)/$(depth)/built)
	@for depth in $(DEPTH_FIGURES_DEPTHS); do \
	  for run in workload latency; do \
	    log=$(DEPTH_RATES_DIR)/$$depth/figures_$$run.log; \
	    ( cd $(DEPTH_RATES_DIR)/$$depth && \
	      taskset -c $(BENCH_CPUS) ./Vipf_tb +test=$$run $(BENCH_PERIOD) +verilator+seed+$(DEPTH_FIGURES_SEED) ) > $$log 2>&1 || true; \
	    verdict=$$(grep '^BENCH ' $$log | tail -1 || true); \
	    if [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
	      echo "$$depth $$run pass"; \
	    else \
	      echo "$$depth $$run fail"; \
	    fi; \
	    awk -v depth=$$depth '/^FIGURE /{print depth, $$2, $$3}' $$log; \
	  done; \
	done | awk -v depths='$(DEPTH_FIGURES_DEPTHS)' -v seed=$(DEPTH_FIGURES_SEED) \
	    -v retires=$(DEPTH_FIGURES_RETIRES) -v misses=$(DEPTH_FIGURES_MISSES) \
	    -v peak=$(DEPTH_FIGURES_PEAK) -v latency=$(DEPTH_FIGURES_LATENCY) ' \
	  function check(depth, name, limit, lower, format,    value) { \
	    if (!((depth, name) in figure)) { bad = 1; return sprintf("%-16s", "missing") } \
	    value = figure[depth, name]; \
	    if (lower ? value + 0 >= limit + 0 : value + 0 <= limit + 0) return sprintf("%-16s", sprintf(format, value) " pass"); \
	    bad = 1; \
	    return sprintf("%-16s", sprintf(format, value) " FAIL") \
	  } \
	  NF == 3 && $$3 ~ /^(pass|fail)$$/ { run[$$1, $$2] = $$3; next } \
	  NF == 3 { figure[$$1, $$2] = $$3 } \
	  END { \
	    printf "Workload and latency runs at seed %s\n\n", seed; \
	    printf "%-6s %-16s %-16s %-16s %-16s %s\n", "Depth", "Retires/cycle", "Misses/cycle", "Peak prefetches", "Miss to prefetch", "Runs"; \
	    printf "%-6s %-16s %-16s %-16s %-16s %s\n", "", ">= " retires, ">= " misses, ">= " peak, "<= " latency " cycles", ""; \
	    count = split(depths, list, " "); \
	    for (i = 1; i <= count; i++) { \
	      depth = list[i]; \
	      runs = "pass"; \
	      if (run[depth, "workload"] != "pass") { runs = "workload FAIL"; bad = 1 } \
	      if (run[depth, "latency"] != "pass") { runs = (runs == "pass" ? "" : runs ", ") "latency FAIL"; bad = 1 } \
	      printf "%-6s %-16s %-16s %-16s %-16s %s\n", depth, \
	             check(depth, "retires_per_cycle", retires, 1, "%.3f"), \
	             check(depth, "misses_per_cycle", misses, 1, "%.3f"), \
	             check(depth, "prefetches_peak", peak, 1, "%d"), \
	             check(depth, "miss_to_prefetch_cycles", latency, 0, "%d"), runs \
	    } \
	    print ""; \
	    for (i = 1; i <= count; i++) { \
	      for (name in run) { \
	        split(name, key, SUBSEP); \
	        if (key[1] != list[i] || run[name] == "pass") continue; \
	        file = "$(DEPTH_RATES_DIR)/" key[1] "/figures_" key[2] ".log"; \
	        printf "%s run at DEPTH %s failed (%s):\n", key[2], key[1], file; \
	        shown = 0; \
	        while ((getline line < file) > 0) if (line ~ /^ERROR|%Error/ && shown++ < 3) print "    " line; \
	        close(file) \
	      } \
	    } \
	    print (bad ? "DEPTH FIGURES FAIL" : "DEPTH FIGURES PASS"); \
	    exit bad \
	  }'
