# Compact top-level layout settings

COMPACT_DIR   := $(dir $(lastword $(MAKEFILE_LIST)))
COMPACT_BUILD := $(abspath $(COMPACT_DIR)/../../build/flow)

# Compact partition's abstract and timing views
# COMPACT_QUADRANT_TIMING may name release 1.4's views for trials before the compact partition's exist; both have
# the same ports and cell name.
COMPACT_QUADRANT_TIMING ?= $(COMPACT_BUILD)/tlu_quadrant_compact/views
QUADRANT_ABSTRACT := $(COMPACT_BUILD)/tlu_quadrant_compact/results/asap7/tlu_quadrant_compact/base
QUADRANT_TIMING   := $(COMPACT_QUADRANT_TIMING)

# Release 1.4's top settings, hooks included
include $(COMPACT_DIR)../pecan_tlu/config.mk

export DESIGN_NICKNAME = pecan_tlu_compact
export SPEED_GRADE     = 1060

# The compact partition's budget table, whose fill_ready allows for the lower pair's longer wire
export BUDGET_TABLE = tlu_quadrant_compact_budgets.txt

# Outline: 4:3, two partition rows around an 8.64 um channel over a 6.48 um south strip and two columns around a
# 10.776 um channel, under a 58.32 um band for the macros and the top's logic; the die is a multiple of 2.16 um high
# and of 0.432 um wide. The first band of 51.84 um (a 244.08 um die with a 10.8 um channel and an 8.64 um strip)
# left 1,340 detailed-route violations in the middle of the band (Compact derivative: first layouts).
export DIE_AREA  = 0 0 325.296 246.24
export CORE_AREA = 1.08 1.08 324.216 245.16

# Floorplan, pins and grid
export FOOTPRINT_TCL = $(abspath $(COMPACT_DIR)/floorplan.tcl)
export PDN_TCL       = $(abspath $(COMPACT_DIR)/grid.tcl)
export POST_PDN_TCL  = $(abspath $(COMPACT_DIR)/post_pdn.tcl)
export POST_TAPCELL_TCL = $(abspath $(COMPACT_DIR)/post_tapcell.tcl)

# Spare cells, set down after the scan chains are stitched
# The lattice is the partition's, a quarter pitch south-west of the die centre. The write-back stations' fences
# hold no islands, and neither does the band's west end by the wb_in pins, where the bus, its port buffers and
# the hold cells of wb_in stand.
export SPARE_RADIUS           = 25.0
export SPARE_MARGIN           = 5.0
export SPARE_PITCH            = 35.37
export SPARE_ORIGIN           = 153.806 114.278
export SPARE_LATTICE_OFFSETS  = 0.0 0.5
export SPARE_EXCLUDED_REGIONS = writeback_west_region writeback_east_region
export SPARE_KEEPOUT          = 1.08 187.92 8.0 245.16
# Channel V's rows are covered in full: the global route's repair moves cells into it after the islands are chosen.
export SPARE_COVER_BOXES      = 157.224 101.52 168.0 187.92 157.224 6.48 168.0 92.88
export SPARE_DOUBLE_CLOCK     = ring_clk
export SPARE_TIE              = TIELOx1_ASAP7_75t_R
export SPARE_MIX              = flop SDFHx1_ASAP7_75t_R 2 nand NAND2xp5_ASAP7_75t_R 2 nor NOR2xp67_ASAP7_75t_R 2 \
                                and AND2x2_ASAP7_75t_R 1 inv INVx1_ASAP7_75t_R 2 buf BUFx2_ASAP7_75t_R 1 \
                                buf BUFx4_ASAP7_75t_R 1 aoi AOI22xp5_ASAP7_75t_R 1 oai OAI22xp5_ASAP7_75t_R 1 \
                                xor XOR2xp5_ASAP7_75t_R 1

# Floorplan check: the locked goals of the outline, and what the compact floorplan adds to release 1.4's checks
export CHECK_OUTLINE_GOALS = $(abspath $(COMPACT_DIR)/../../signoff/pecan_tlu_compact.limits.toml)
export CHECK_ROWS          = partitions
export CHECK_COLUMN_GAP    = 12.0
export CHECK_BAND          = north
export CHECK_WRITEBACK     = band
export CHECK_MACRO_ORIENT  = fakeram7_64x256 u_low MY fakeram7_64x256 u_high R0 fakeregfile_64x64 * MY,R0,MY,R0
export CHECK_SCAN_CHAINS   = 9

# Detailed route: release 1.4's routed repair, then delay cells in front of the register inputs still short of hold
# post_route.tcl and eco_pins.txt beside this file hold the ECO of the compact top laid out from commit 5ee4d6d,
# and run at that commit.
export POST_DETAIL_ROUTE_TCL = $(abspath $(COMPACT_DIR)/hold_eco.tcl)

# Final database: release 1.4's wire values, and the rows under the hard blockages put back empty
export PRE_FINAL_REPORT_TCL = $(abspath $(COMPACT_DIR)/final.tcl)
