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

# Spare cells, set down after the scan chains are stitched
# Islands stand at the corners and centres of a square lattice of 35.37 um (131 rows, 655 sites), chosen so that
# every logic cell at global placement lies within 20 um of one, 5 um inside the coverage radius for the cells
# that legalization and repair move. The mix uses the x1 and x2 sizes of the partition's own netlist, which has
# no AOI22: its mux gate is AO22x1.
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
