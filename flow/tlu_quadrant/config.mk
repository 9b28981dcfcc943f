# Quadrant partition layout settings

export DESIGN_NAME     = tlu_quadrant
export DESIGN_NICKNAME = tlu_quadrant
export PLATFORM        = asap7

FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE      = $(abspath $(FLOW_DIR)/../../constraints/tlu_quadrant.sdc)

# Cells and corner
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

# Tile buffer banks
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# Repair corners: setup at SS, hold at SS and FF
# The banks have a typical view only, which both corners read.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Constraints and wire values
# The layout mode times shift paths beside functional ones, so that hold repair covers the scan chains.
export LAYOUT_SDC_MODE       = layout
export PARTITION_SDC         = $(SDC_FILE)
export LAYER_PARASITICS_FILE = $(abspath $(FLOW_DIR)/clock_rc.tcl)

# Outline: 40 rows of M4 pin tracks high, width on the 0.432 um grid of sites and M5 tracks
export DIE_AREA  = 0 0 151.2 86.4
export CORE_AREA = 1.08 1.08 150.12 85.32

# Floorplan, pins and grid
export MACRO_PLACEMENT_TCL = $(abspath $(FLOW_DIR)/macros.tcl)
export FOOTPRINT_TCL       = $(abspath $(FLOW_DIR)/pins.tcl)
export PDN_TCL             = $(abspath $(FLOW_DIR)/grid.tcl)
export POST_PDN_TCL        = $(abspath $(FLOW_DIR)/supply_pins.tcl)
# The banks keep 2.5 um of their sides clear, where their pins' wires leave for the channels; at 1 um the gcells
# at the pin edges stood one track over at global route.
export MACRO_PLACE_HALO    = 2.5 1.0
export MACRO_ROWS_HALO_X   = 2.5
export MACRO_ROWS_HALO_Y   = 1.0
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M6

# Supply pin sites under the top's M9 straps, 1.6 um wide, in partition coordinates
export SUPPLY_SITE_PITCH  = 5.4
export SUPPLY_SITE_LENGTH = 1.6
export SUPPLY_SITE_VDD    = 0.012
export SUPPLY_SITE_VSS    = 2.712

# Scan
export POST_FLOORPLAN_TCL    = $(abspath $(FLOW_DIR)/../common/scan_cells.tcl)
export POST_GLOBAL_PLACE_TCL = $(abspath $(FLOW_DIR)/scan_chains.tcl)

# Placement
# Spread the logic below its 0.62 of release 1.1, which left gcell edges one track over at the bank columns
export PLACE_DENSITY      = 0.56
export GPL_TIMING_DRIVEN  = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT    = 100

# Clock tree
# The banks leave core_clk for the tree build and join its register leaves afterwards. Repair runs in the
# hook, after the constraints are read again against the built tree.
export PRE_CTS_TCL            = $(abspath $(FLOW_DIR)/cts_banks_off.tcl)
export POST_CTS_TCL           = $(abspath $(FLOW_DIR)/cts_repair.tcl)
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -max_skew 40

# Timing repair, after the tree and at global route
# Hold keeps 10 ps in hand: flat timing of a top can take 4 to 6 ps from a partition's own hold, and a margin
# of 5 ps left 6.3 ps at the fast corner in sign-off.
export HOLD_SLACK_MARGIN = 10
