# ==============================================================================
# ipf_1100.toml : sign-off configuration of the 1,100 MHz grade
# ==============================================================================

include = "signoff/ipf_1100.limits.toml"
design  = "design.json"

# As for level ipf, the timing audit of 2,537 ports in three modes needs
# three times the default time-outs.
patience = 3

# The netlist of synthesis is the base's. The layout is the flavour-swap ECO
# on the base's routed database.
[files]
synth = "build/synth/ipf.v"
def   = "build/eco/final.def"
gds   = "build/eco/final.gds"

# The workload runs at the grade's period, so that power is measured at
# 1,100 MHz.
[power]
workload = "test=workload +period_ns=0.909"

# ------------------------------------------------------------------------------
# Frozen base
# ------------------------------------------------------------------------------

# Only cell flavours change: every cell keeps its place, every wire, via and
# fill shape stays, and the clock tree keeps its cells, places and sinks but
# for the flavour of the two gates named under except.
[frozen]
start  = "build/layout/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["u_replay.u_dup_filter.entry_slot[2].u_entry_gate.u_cell",
          "u_replay.u_dup_filter.entry_slot[2].u_entry_gate.u_cell_copy2"]
reason = "the ECO swapped these two clock gates for their SLVT twins, of the same footprint, pins, place, clock net and flops, since their enable paths were left below zero at the grade with every other cell of the path SLVT already; the grade's clock check and sign-off time the tree with them"

layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9",
          "V0", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]

# ------------------------------------------------------------------------------
# Bench runs beyond the twelve of the design file
# ------------------------------------------------------------------------------

# The design file holds at most twelve bench runs. The read table and line
# wait runs count for coverage and mutants here, though not at a release.
[[extra_bench]]
top       = "ipf_tb"
files     = ["tb/ipf_tb.sv"]
plusargs  = ["+test=read_table", "+test=line_wait"]
timescale = "1ns/1ps"

# Write queues filled to their last row while the cache holds back its
# credits, then every history line checked at its address
[[extra_bench]]
top       = "queue_full_tb"
files     = ["tb/queue_full_tb.sv"]
inc       = ["tb"]
plusargs  = ["+test=queue_full"]
timescale = "1ns/1ps"

# Retires held through a stall, credits outside active cycles, alias latency
# and blocks shared by four cores
[[extra_bench]]
top       = "corner_tb"
files     = ["tb/corner_tb.sv"]
inc       = ["tb"]
plusargs  = ["+test=held_flush", "+test=held_disable", "+test=disabled_ready", "+test=credit_core",
             "+test=credit_cache", "+test=credit_reset", "+test=alias_depth",
             "+test=shared_blocks"]
timescale = "1ns/1ps"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ipf_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ipf_shift.sdc"]

[[mode]]
name = "func_1100"
sdc  = ["constraints/ipf_func_1100.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["model/macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_256x34"
model = ["model/macros/fakeram7_256x34.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after the first global placement"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "rst_axi_n"]
modes  = ["func", "func_1100"]
reason = "reset inputs, asserted and released through two flops on their own clock"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "the registers are 32-bit words, so the byte offset of an AXI address is not decoded"

# ------------------------------------------------------------------------------
# Goals of the grade (specification, section 17.4)
# ------------------------------------------------------------------------------

# Logic power of the workload at 909 ps and TT: 26.0 mW at the same energy
# per cycle
[[goal]]
figure = "logic_power_mw"
value  = "power_mw - macro_power_mw"
max    = 28.6

# Hold at FF in modes func and shift no lower than release 1.2's
[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.0017

[[goal]]
figure = "hold_slack_shift_FF_ns"
min    = 0.0017

# Outline of the base
[[goal]]
figure = "die_width_um"
min    = 174.95
max    = 174.97

[[goal]]
figure = "die_height_um"
min    = 262.43
max    = 262.45
