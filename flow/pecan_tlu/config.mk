# Loader top-level layout settings

export DESIGN_NAME     = pecan_tlu
export DESIGN_NICKNAME = pecan_tlu
export PLATFORM        = asap7

FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
QUADRANT_ABSTRACT ?= $(abspath $(FLOW_DIR)/../../build/flow/tlu_quadrant/results/asap7/tlu_quadrant/base)
QUADRANT_TIMING   ?= $(abspath $(FLOW_DIR)/../../build/flow/tlu_quadrant/views)
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE      = $(abspath $(FLOW_DIR)/../../constraints/pecan_tlu.sdc)

# Cells and corner
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

# Partition abstract, metadata buffer and reorder buffer
export ADDITIONAL_LEFS = $(QUADRANT_ABSTRACT)/tlu_quadrant.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(QUADRANT_TIMING)/tlu_quadrant_slow.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Outline: 2:1, two partition rows around a 10.8 um channel with 8.64 um strips, two columns around an 86.4 um spine
# with 6.48 um strips; the die is a multiple of 2.16 um high and of 0.432 um wide.
export DIE_AREA  = 0 0 401.76 200.88
export CORE_AREA = 1.08 1.08 400.68 199.8

# Floorplan, pins and grid
export FOOTPRINT_TCL       = $(abspath $(FLOW_DIR)/floorplan.tcl)
export PDN_TCL             = $(abspath $(FLOW_DIR)/grid.tcl)
export POST_PDN_TCL        = $(abspath $(FLOW_DIR)/post_pdn.tcl)
export MACRO_PLACE_HALO    = 1.0 1.0
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 1.0
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# Scan
export POST_FLOORPLAN_TCL    = $(abspath $(FLOW_DIR)/scan_cells.tcl)
export TOP_SDC_FILE          = $(abspath $(FLOW_DIR)/../../constraints/pecan_tlu.sdc)
export PARTITION_SDC_FILE    = $(abspath $(FLOW_DIR)/../../constraints/tlu_quadrant.sdc)
export POST_GLOBAL_PLACE_TCL = $(abspath $(FLOW_DIR)/post_global_place.tcl)

# Spare cells, set down after the scan chains are stitched
# The lattice is the partition's, a quarter pitch south-west of the die centre. Centred on the die, the top's flat
# timing at SS read 104 and 112 ps of skew on two layouts, and 77 to 87 ps on three shifted ones. No fence holds
# islands, and neither do the channel's ends by the write-back pins, the top's most crowded places: the west end up
# to x = 60 um, where release 1.2's global route overflowed, and the east end from the east fence on. Islands within
# the coverage radius of a ring_clk register carry the mix twice. The mix uses the xp5 and xp67 sizes that the top's
# synthesis uses.
export SPARE_RADIUS           = 25.0
export SPARE_MARGIN           = 5.0
export SPARE_PITCH            = 35.37
export SPARE_ORIGIN           = 192.024 91.53
export SPARE_LATTICE_OFFSETS  = 0.0 0.5
export SPARE_EXCLUDED_REGIONS = writeback_west_region writeback_east_region
export SPARE_KEEPOUT          = 1.08 86.4 60.0 114.48 359.28 86.4 400.68 114.48
export SPARE_DOUBLE_CLOCK     = ring_clk
export SPARE_TIE              = TIELOx1_ASAP7_75t_R
export SPARE_MIX              = flop SDFHx1_ASAP7_75t_R 2 nand NAND2xp5_ASAP7_75t_R 2 nor NOR2xp67_ASAP7_75t_R 2 \
                                and AND2x2_ASAP7_75t_R 1 inv INVx1_ASAP7_75t_R 2 buf BUFx2_ASAP7_75t_R 1 \
                                buf BUFx4_ASAP7_75t_R 1 aoi AOI22xp5_ASAP7_75t_R 1 oai OAI22xp5_ASAP7_75t_R 1 \
                                xor XOR2xp5_ASAP7_75t_R 1

# Placement
# The router's own settings, which later stages keep, stand with the tools.
export PRE_GLOBAL_PLACE_TCL = $(abspath $(FLOW_DIR)/../../tools/top_layout_parts.tcl)
export PLACE_DENSITY      = 0.60
export GPL_TIMING_DRIVEN  = 1
# Let timing weight the nets but keep none of the placer's repairs: each pass buffered long nets at provisional
# places, and the next pass added buffers beside them. Setup is repaired once, after detailed placement.
export GPL_KEEP_OVERFLOW  = 0
export POST_DETAIL_PLACE_TCL = $(abspath $(FLOW_DIR)/repair_setup.tcl)
export GPL_ROUTABILITY_DRIVEN = 1

# Repair corners: setup at SS, hold at SS and FF
# The SRAMs have a typical view only, which both corners read; the partition has a view for each.
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(QUADRANT_TIMING)/tlu_quadrant_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(QUADRANT_TIMING)/tlu_quadrant_fast.lib
export LAYER_PARASITICS_FILE = $(abspath $(FLOW_DIR)/clock_rc.tcl)

# Clock tree
# The SRAMs leave core_clk for the tree build and join its register leaves afterwards. The partitions stay on
# the tree, which takes their insertion delay from their timing views. Repair runs in the hook, after the
# constraints are read again against the built tree.
export PRE_CTS_TCL            = $(abspath $(FLOW_DIR)/cts_srams_off.tcl)
export POST_CTS_TCL           = $(abspath $(FLOW_DIR)/cts_repair.tcl)
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -max_skew 40
# Every repair keeps 15 ps of setup in hand, hold repair too, so that hold cells land only where the path can spare
# them at SS.
export SETUP_SLACK_MARGIN     = 15
# Hold is repaired to a margin just under zero. With 5 ps, or with 0, the repair went on padding thousands of
# scan and port paths that already met hold, and those cells overflowed the channel.
export HOLD_SLACK_MARGIN      = -0.5

# Electrical repair keeps 20% of the slew and capacitance limits in hand
# Sign-off's extraction found four pins of a 90 um net in the west side strip at 408 to 415 ps against the 320 ps
# slew limit, which the flow's estimates and its own extraction had passed.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

# Repairs keep the synthesized logic: no pin swaps and no rebuilt cones
# The first routed top came out with three registers whose next state differed from the synthesized netlist
# (u_config_crossing.status_stray_beat among them, which the testbench saw as a stray beat at gate level). The
# global-route repair had swapped pins on 22 cells and rebuilt 20 cones of logic, and nothing else changes logic.
export SKIP_PIN_SWAP = 1

# Global route
# A route with overflow is accepted so that its congestion report and timing are written. The detailed router
# then judges it: the kept route has 37 tracks over the derated capacity, one or two at each of 36 gcell edges,
# and routed without a marker.
export PRE_GLOBAL_ROUTE_TCL = $(abspath $(FLOW_DIR)/global_route_hooks.tcl)
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

# Detailed route, with a repair of hold and setup on extracted wires after it, and the ECO of eco_ports.txt
# The repair routes each of its rounds again, on the routed database, before filler cells.
export TOP_ROUTED_REPAIR_TCL := $(abspath $(FLOW_DIR)/../../tools/top_routed_repair.tcl)
export POST_DETAIL_ROUTE_TCL  = $(abspath $(FLOW_DIR)/post_route.tcl)

# Final report and layout
# The grid is complete from the floorplan on, so the final stage edits nothing; its hook only gives M8 and M9
# their resistance.
export PRE_FINAL_REPORT_TCL = $(abspath $(FLOW_DIR)/final_rc.tcl)
export ADDITIONAL_GDS       = $(QUADRANT_ABSTRACT)/6_final.gds
