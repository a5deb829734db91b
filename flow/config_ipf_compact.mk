# =============================================================================
# config_ipf_compact.mk : layout settings of level ipf_compact
# =============================================================================

# =============================================================================
# Outline
# =============================================================================

# The derivative's outline is derived once by the generator at 60% from the
# netlist of the freeze (specification, section 19.1): 891 rows of 2,970
# sites, a core of 160.380 x 240.570 um. The first placement may add
# 1,100 um2 of port buffers and buffer trees.
export IPF_UTILIZATION       = 0.60
export IPF_CORE_ROWS         = 891
export IPF_FROZEN_SHARE      = 60.2
export IPF_PLACEMENT_ADD_UM2 = 1100

# =============================================================================
# Columns
# =============================================================================

# The standard-cell columns share the core by the area of their units' cells
# in release 1.4's layout, with padding and the hold and repair cells they
# drew (scripts/column_areas.py, specification, section 19.2), so that every
# column is at the same density. The bus column keeps the generator's floor.
export IPF_COLUMN_AREAS = core_bands 9619.3 line_channel 1180.4 write_channel 4098.6 bus_column 349.6 cache_strip 1298.5

# =============================================================================
# Hold margins
# =============================================================================

# The target of 5.0 ps plus the error measured on the derivative's first
# layout (record compact-1, specification, section 19.5): its 95th
# percentile at the clock tree step and its largest value at global
# routing, where one scan link of the first layout lost 5.9 ps after the
# last pass. The SRAM class keeps the base's margins, since only two SRAM
# pins came under 20 ps.
export HOLD_MARGINS_CTS = scan 6.5 sram 17.0 data 9.5
export HOLD_MARGINS_GRT = scan 11.0 sram 18.5 data 10.0
