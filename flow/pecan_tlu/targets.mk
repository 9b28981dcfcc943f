# Loader top level after placement

QUADRANT_ABSTRACT ?= $(QUADRANT_RESULTS)
QUADRANT_TIMING   ?= $(BUILD)/tlu_quadrant/views
TOP_PLACED        := $(BUILD)/pecan_tlu/placed
TOP_MACRO_LIBERTY := $(ASAP7_LIB)/fakeram7_64x256.lib $(ASAP7_LIB)/fakeregfile_64x64.lib $(QUADRANT_TIMING)/tlu_quadrant_slow.lib
TOP_MACRO_LEFS    := $(QUADRANT_ABSTRACT)/tlu_quadrant.lef $(PLATFORM_LEF)/fakeram7_64x256.lef $(PLATFORM_LEF)/fakeregfile_64x64.lef

.PHONY: timing-top-placed def-top-placed picture-top picture-quadrant

# Slack at the slow corner, cell counts and threshold shares of the placed top
timing-top-placed:
	mkdir -p $(TOP_PLACED)
	$(call placed_timing,$(TOP_RESULTS)/3_place.odb,$(TOP_RESULTS)/3_place.sdc,$(TOP_PLACED),$(TOP_MACRO_LIBERTY))

# DEF of the placed top, for early sign-off
def-top-placed:
	mkdir -p $(TOP_PLACED)
	$(call write_def,$(TOP_RESULTS)/3_place.odb,$(TOP_PLACED)/pecan_tlu_placed.def)

# Pictures of the placed top and partition for the README, 800 pixels wide
picture-top:
	mkdir -p $(TOP_PLACED)
	$(call small_picture,$(TOP_RESULTS)/3_place.odb,$(TOP_PLACED)/pecan_tlu_placed,$(TOP_MACRO_LEFS),800)

picture-quadrant:
	mkdir -p $(TOP_PLACED)
	$(call small_picture,$(QUADRANT_ABSTRACT)/3_place.odb,$(TOP_PLACED)/tlu_quadrant_placed,$(PLATFORM_LEF)/fakeram7_128x64.lef,800)
