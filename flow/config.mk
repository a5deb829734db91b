# =============================================================================
# config.mk : layout flow settings of level ipf
# =============================================================================

export DESIGN_NAME     = ipf
export DESIGN_NICKNAME = ipf
export PLATFORM        = asap7

FLOW_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT_DIR   := $(abspath $(FLOW_DIR)/..)
LAYOUT_DIR ?= $(ROOT_DIR)/build/layout

# =============================================================================
# Netlist and constraints
# =============================================================================

export SYNTH_NETLIST_FILES = $(ROOT_DIR)/build/synth/ipf.v
export SDC_FILE            = $(ROOT_DIR)/constraints/ipf_func.sdc

# =============================================================================
# Libraries and corners
# =============================================================================

# LVT is the main flavour, SLVT serves the critical paths. The RVT buffer view
# is read only for the input driver that the constraints name.
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

MACRO_NAMES  = fakeram7_64x256 fakeram7_256x34
MACRO_LIBS   = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
DRIVER_LIB_T = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_CORNER_nldm_220122.lib.gz

export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(MACRO_LIBS) $(subst CORNER,SS,$(DRIVER_LIB_T))
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(subst CORNER,SS,$(DRIVER_LIB_T))
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(subst CORNER,FF,$(DRIVER_LIB_T))

# The platform assigns this list outright, so it is overridden here. Scan
# flops and clock gates are placed by script only, the four-drive flops have
# no scan twin, and RVT stays out of the layout.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_R

export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl

# =============================================================================
# Floorplan
# =============================================================================

# Die and core areas come from floorplan.py, which also writes the macro and
# pin placement that the floorplan step sources.
-include $(LAYOUT_DIR)/floorplan.mk
export FOOTPRINT_TCL   = $(LAYOUT_DIR)/floorplan.tcl
export IPF_UTILIZATION = 0.52

# The outline was derived again at the RTL freeze of release 1.1, for 52%
# starting utilization of its netlist: 960 rows of 3,200 sites, a core of
# 172.800 x 259.200 um. Later netlists are placed in that core. The first
# placement may add 2.5 points of port buffers and buffer trees.
export IPF_CORE_ROWS     = 960
export IPF_FROZEN_SHARE  = 51.7
export IPF_PLACEMENT_ADD = 2.5

# Signals route on M2 to M7, the pins sit on M3 to M5, and M8 and M9 carry
# power only. The clock trunks, every clock net that reaches no register or
# macro clock pin, route on M6 and M7 only.
override export MAKE_TRACKS  = $(FLOW_DIR)/tracks.tcl
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M6
export MAX_ROUTING_LAYER     = M7

# Synthesis buffers are taken out at the floorplan, ahead of the scan swap,
# as timing-driven placement would take them out anyway. The step's timing
# repair on a netlist without wires is skipped with it, so the starting
# utilization is that of the netlist and its scan flops.
export REMOVE_ABC_BUFFERS = 1

export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export SCAN_KEEP_PLAIN    = *reset_sync* *clock_divider*

export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export IPF_TAP_DISTANCE  = 25
export TAPCELL_TCL       = $(FLOW_DIR)/tapcell.tcl

export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# =============================================================================
# Placement
# =============================================================================

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Chains are stitched by location once the first global placement is known.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# One site on each side of scan flops and of cells with five or more signal
# pins, set again in every step that legalizes.
export PADDING_TCL                      = $(FLOW_DIR)/padding.tcl
export PRE_DETAIL_PLACE_TCL             = $(PADDING_TCL)
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/repair_setup.tcl
export TNS_END_PERCENT                  = 100

# =============================================================================
# Clock tree and routing
# =============================================================================

# Their settings stand apart, so that a change to them leaves the placement
# as it is.
include $(FLOW_DIR)/config_route.mk

# =============================================================================
# Derivative levels
# =============================================================================

# A derivative is laid out by these scripts with its own outline, columns
# and hold margins, which its settings file overrides.
IPF_LEVEL ?= ipf
ifneq ($(IPF_LEVEL),ipf)
include $(FLOW_DIR)/config_$(IPF_LEVEL).mk
endif
