# Compact quadrant partition layout settings

export DESIGN_NAME     = tlu_quadrant
export DESIGN_NICKNAME = tlu_quadrant_compact
export PLATFORM        = asap7

# Own scripts stand beside this file, and the rest are release 1.4's partition scripts
FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
COMPACT_FLOW_DIR := $(abspath $(FLOW_DIR))
RELEASE_FLOW_DIR := $(abspath $(FLOW_DIR)/../tlu_quadrant)
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE      = $(abspath $(FLOW_DIR)/../../constraints/tlu_quadrant.sdc)

# Grade and budgets of the compact derivative
export SPEED_GRADE  = 1060
export BUDGET_TABLE = tlu_quadrant_compact_budgets.txt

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
export LAYOUT_SDC_MODE       = layout
export PARTITION_SDC         = $(SDC_FILE)
export LAYER_PARASITICS_FILE = $(RELEASE_FLOW_DIR)/clock_rc.tcl

# Outline, as release 1.4's partition
export DIE_AREA  = 0 0 151.2 86.4
export CORE_AREA = 1.08 1.08 150.12 85.32

# Floorplan, pins and grid
export MACRO_PLACEMENT_TCL = $(COMPACT_FLOW_DIR)/macros.tcl
export FOOTPRINT_TCL       = $(COMPACT_FLOW_DIR)/pins.tcl
export PDN_TCL             = $(RELEASE_FLOW_DIR)/grid.tcl
export POST_PDN_TCL        = $(RELEASE_FLOW_DIR)/supply_pins.tcl
export MACRO_PLACE_HALO    = 2.5 1.0
export MACRO_ROWS_HALO_X   = 2.5
export MACRO_ROWS_HALO_Y   = 1.0
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M6

# Supply pin sites under the top's M9 straps, in partition coordinates
export SUPPLY_SITE_PITCH  = 5.4
export SUPPLY_SITE_LENGTH = 1.6
export SUPPLY_SITE_VDD    = 0.012
export SUPPLY_SITE_VSS    = 2.712

# Scan
export POST_FLOORPLAN_TCL    = $(abspath $(FLOW_DIR)/../common/scan_cells.tcl)
export POST_GLOBAL_PLACE_TCL = $(COMPACT_FLOW_DIR)/scan_chains.tcl

# Spare cells, set down after the scan chains are stitched
export SPARE_RADIUS           = 25.0
export SPARE_MARGIN           = 5.0
export SPARE_PITCH            = 35.37
export SPARE_ORIGIN           = 75.708 8.64
export SPARE_LATTICE_OFFSETS  = 0.0 0.5
export SPARE_EXCLUDED_REGIONS =
export SPARE_TIE              = TIELOx1_ASAP7_75t_R
export SPARE_MIX              = flop SDFHx1_ASAP7_75t_R 2 nand NAND2x1_ASAP7_75t_R 2 nor NOR2x1_ASAP7_75t_R 2 \
                                and AND2x2_ASAP7_75t_R 1 inv INVx1_ASAP7_75t_R 2 buf BUFx2_ASAP7_75t_R 1 \
                                buf BUFx4_ASAP7_75t_R 1 ao AO22x1_ASAP7_75t_R 1 oai OAI22x1_ASAP7_75t_R 1 \
                                xor XOR2x2_ASAP7_75t_R 1

# Placement
export PLACE_DENSITY      = 0.56
export GPL_TIMING_DRIVEN  = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT    = 100

# Clock tree, with the banks off the tree during the build and repair in the hook
export PRE_CTS_TCL            = $(RELEASE_FLOW_DIR)/cts_banks_off.tcl
export POST_CTS_TCL           = $(RELEASE_FLOW_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -max_skew 40

# Timing repair, after the tree and at global route
export HOLD_SLACK_MARGIN = 10

# Floorplan check of the compact partition
# The fill port and the scan controls stand on the north edge, the banks in a block of four columns and two rows
# whose lower left corners are given, and the chains begin and end within 10 um of the north edge.
export CHECK_FILL_EDGE      = north
export CHECK_BANK_COLUMNS   = 25.920 58.644 75.600 108.324
export CHECK_BANK_ROWS      = 19.440 43.200
export CHECK_CHAIN_END_EDGE = north
export CHECK_CHAIN_END_REACH = 10.0
