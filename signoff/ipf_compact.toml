# ==============================================================================
# ipf_compact.toml : sign-off configuration of level ipf_compact
# ==============================================================================

include = "signoff/ipf_compact.limits.toml"
design  = "design.json"

# The timing audit searches from each of the 2,537 ports in turn, once before
# and once after the path exceptions, in one session per mode. At 88,000
# instances that ran past an hour, the default time-out, in the first whole
# run, so every time-out is tripled.
patience = 3

# The derivative shares the design file and the synthesized netlist of level
# ipf, and has a layout of its own on the smaller outline.
[files]
synth = "build/synth/ipf.v"
def   = "build/compact/final.def"
gds   = "build/compact/final.gds"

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
modes  = ["func"]
reason = "reset inputs, asserted and released through two flops on their own clock"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "the registers are 32-bit words, so the byte offset of an AXI address is not decoded"

# ------------------------------------------------------------------------------
# Goals of release 1.5
# ------------------------------------------------------------------------------

# Logic power of the workload at TT, the total less the macros: release
# 1.4's 24.29 mW and three times the spread between two layouts of one
# netlist (specification, section 19.7)
[[goal]]
figure = "logic_power_mw"
value  = "power_mw - macro_power_mw"
max    = 25.19

# Outline derived by the floorplan generator at 60% (specification, section
# 19.1), held exactly as well as by the locked area and aspect
[[goal]]
figure = "die_width_um"
min    = 162.53
max    = 162.55

[[goal]]
figure = "die_height_um"
min    = 243.80
max    = 243.82
