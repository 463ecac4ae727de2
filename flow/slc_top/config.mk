export PLATFORM = asap7
export DESIGN_NAME = slc_top
export DESIGN_NICKNAME = slc_top

LEVEL_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
FLOW_DIR := $(abspath $(LEVEL_DIR)/..)
PROJECT := $(abspath $(FLOW_DIR)/..)

# partitions, through the views of their placed layouts
PARTITION_LEFS := $(foreach part,slc_data slc_tag,$(firstword $(wildcard $(addsuffix /$(part).lef,$(BLOCK_VIEWS)))))
PARTITION_SLOW_LIBS := $(foreach part,slc_data slc_tag,$(firstword $(wildcard $(addsuffix /$(part)_slow.lib,$(BLOCK_VIEWS)))))
PARTITION_FAST_LIBS := $(foreach part,slc_data slc_tag,$(firstword $(wildcard $(addsuffix /$(part)_fast.lib,$(BLOCK_VIEWS)))))
PARTITION_TYPICAL_LIBS := $(foreach part,slc_data slc_tag,$(firstword $(wildcard $(addsuffix /$(part)_typical.lib,$(BLOCK_VIEWS)))))

# libraries: the first threshold gives flops and clock buffers
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PARTITION_LEFS)
export ADDITIONAL_LIBS = $(PARTITION_SLOW_LIBS)
export CORNER = WC
# the typical corner is repaired too, since sign-off judges hold there
export CORNERS = slow fast typical
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PARTITION_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PARTITION_FAST_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PARTITION_TYPICAL_LIBS)

# constraints, read again after the clock tree under a name of our own
export SDC_FILE = $(PROJECT)/constraints/slc_top.sdc
export LEVEL_SDC = $(SDC_FILE)

# floorplan: the data partitions two by two around the spine, and the west column beside them. The die follows
# the partitions' outlines, read from their views.
DATA_SIZE := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(firstword $(PARTITION_LEFS)))
export WEST_COLUMN = 130
EDGE := 1.08
# the spine carries all east to west traffic, since the partitions leave the top only M7, which runs north to
# south. Global routing counted 1765 nets across its narrowest section and 31.2 tracks per um of height on M2,
# M4 and M6 after the layer adjustments and the grid. At 65 um (that need with 15% to spare) it still overflowed
# where the M5 straps stand, whose via stacks to M2 take M4 tracks in every row, by about 100 tracks in each
# strap column between x 290 and 340 um. The spine therefore takes the height that brings the die near 1.4:1,
# and never less than the nets' need. At 1.40 (78.6 um) about 15 edges at the straps still overflowed by a track.
SPINE_NETS := 1765
SPINE_TRACKS_PER_UM := 31.2
ASPECT := 1.39
export SPINE := $(shell echo $(DATA_SIZE) | awk '{need = 1.15 * $(SPINE_NETS) / $(SPINE_TRACKS_PER_UM); \
  outline = (2 * $(EDGE) + $(WEST_COLUMN) + 2 * $$1) / $(ASPECT) - 2 * $(EDGE) - 2 * $$2; \
  printf "%.1f", (outline > need ? outline : need)}')
export TAG_GAP = 8
# the core height is rounded up to whole rows of 0.27 um, so that the north row fits below its top row
export DIE_AREA := $(shell echo $(DATA_SIZE) | awk '{rows = int((2 * $$2 + $(SPINE)) / 0.27 + 0.999); \
  printf "0 0 %.3f %.3f", 2 * $(EDGE) + $(WEST_COLUMN) + 2 * $$1, 2 * $(EDGE) + rows * 0.27}')
export CORE_AREA := $(shell echo $(DIE_AREA) | awk '{printf "%.3f %.3f %.3f %.3f", $(EDGE), $(EDGE), $$3 - $(EDGE), $$4 - $(EDGE)}')
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 0.5
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl

# scan: chains 0 to 2 in the core domain, chain 3 in the fabric domain
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_EXCLUDE = *meta*
export SCAN_CHAINS = 0 1 2 3
export SCAN_FABRIC_CHAIN = 3

# placement
# the write buffer and response queue packed to 0.60 under the north row's bus pins, where global routing
# overflowed; the west column has room for them to spread
export PLACE_DENSITY = 0.50
export TNS_END_PERCENT = 100

# clock tree, with the port budgets read again once the tree is built. The tree holds the top's registers; the
# partitions hang on a trunk of their own, padded against their views' insertion. Port budgets count from the
# register at the mean arrival, and a memory-side ready input left a window of 9 ps between setup at the slow
# corner and hold at the fast one into a register 27 ps after the mean (run r16), so the skew bound is 20 ps.
export PRE_CTS_TCL = $(LEVEL_DIR)/clock_pre.tcl
export POST_CTS_TCL = $(LEVEL_DIR)/clock_trunk.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -root_buf BUFx16f_ASAP7_75t_SL -tree_buf BUFx12f_ASAP7_75t_SL \
  -buf_list {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL} -max_skew 20
export PARTITION_LIBERTY = $(PARTITION_SLOW_LIBS)
export PARTITION_FAST_LIBERTY = $(PARTITION_FAST_LIBS)
export PARTITION_TYPICAL_LIBERTY = $(PARTITION_TYPICAL_LIBS)
# the far partitions' pins are about 510 um from the clock pin, and each buffer costs more than the wire between
# two: BUFx16f every 50 um reached them at 296 ps and BUFx24 every 60 um at 309 ps
export TRUNK_BUFFER = BUFx16f_ASAP7_75t_SL
export TRUNK_STEP = 90
# routing put the partitions' clock pins 15 to 20 ps later than the placement's estimate
export TRUNK_ROUTING_MARGIN = 20
# pads are SLVT like the tree, so that they scale with it between the corners
export PAD_BUFFER = BUFx2_ASAP7_75t_SL
export PAD_DELAY = 10
# the top's share of the 640 ps insertion limit, and the partitions'. A branch may also take what its partition's
# own insertion leaves of that partition's share: the tag partition's tree takes 196 ps at the slow corner, and
# held to 300 ps at its pin its registers stood 35 ps ahead of the top's (run r12)
export TOP_SHARE = 300
export PARTITION_SHARE = 250
export TRUNK_SLEW = 30
export MEMORY_CLOCK_BUFFER = BUFx6f_ASAP7_75t_SL
# hold is repaired to 8 ps over the SDC's uncertainty, for the 4 to 6 ps by which flat timing reads hold inside a
# partition worse than the partition alone; at 15 ps nearly every scan input took a buffer
export HOLD_SLACK_MARGIN = 8
export SETUP_SLACK_MARGIN = 0

# routing on M2 to M7, M7 only north to south over the partitions; supply on M8 and M9
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(LEVEL_DIR)/global_route.tcl

# timing is repaired again on the extracted wires after detailed routing, with the margins of global routing
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_repair.tcl
# its parasitics come from OpenROAD's extractor, as in sign-off: the router's own read the top's port and partition
# paths up to 11 ps faster (run r20, see extract_routed.tcl)
export ROUTED_EXTRACTION_TCL = $(LEVEL_DIR)/extract_routed.tcl
export ROUTED_EXTRACTOR = openroad
# the sign-off command reads each corner in a session of its own, and read setup up to 3 ps worse than the
# flow's three-corner session (run r11), so the routed repair keeps 5 ps in hand
export ROUTED_SETUP_MARGIN = 5
export ROUTED_HOLD_MARGIN = 8
# the scan chains' hold takes about 8,900 buffers, the whole of the repair's usual allowance, which left input
# ports whose ready selects a queue head up to 21 ps short at the fast corner
export ROUTED_HOLD_BUFFER_PERCENT = 40

# the partitions' routed layouts go into the top's GDS; their memories stay empty cells
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/final_report.tcl
export ADDITIONAL_GDS = $(wildcard $(foreach part,slc_data slc_tag,$(PROJECT)/build/$(part)/final.gds))
export GDS_ALLOW_EMPTY = fake.*
