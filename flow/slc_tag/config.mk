export PLATFORM = asap7
export DESIGN_NAME = slc_tag
export DESIGN_NICKNAME = slc_tag

LEVEL_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
FLOW_DIR := $(abspath $(LEVEL_DIR)/..)
PROJECT := $(abspath $(FLOW_DIR)/..)
MACRO_VIEWS := $(FLOW_HOME)/platforms/asap7

# libraries: the first threshold gives flops and clock buffers
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(MACRO_VIEWS)/lef/fakeram7_128x64.lef $(MACRO_VIEWS)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(MACRO_VIEWS)/lib/NLDM/fakeram7_128x64.lib $(MACRO_VIEWS)/lib/NLDM/fakeregfile_128x64.lib
export CORNER = WC
# the typical corner is repaired too, since sign-off judges hold there and port paths missed it by 17 ps
export CORNERS = slow fast typical
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# constraints, read again after the clock tree under a name of our own
export SDC_FILE = $(PROJECT)/constraints/slc_tag.sdc
export LEVEL_SDC = $(SDC_FILE)

# floorplan: the memories on the north side and the bus pins on the south (spine) edge. The width is the
# memories' two rows of four and the register file. The height leaves the cells of the last placement (with
# taps) at the starting utilization of the core outside the memories, in whole rows.
WIDTH := 112
EDGE := 1.08
MEMORY_AREA := 3170
CELL_AREA := 5075
START_UTILIZATION := 0.62
# channels and the west edge strip of the memory rows, kept for pin escape (12 um beside two pairs, 6.4 um
# beside the register file, 0.4 um at the west edge)
CHANNEL_AREA := 1270
CORE_HEIGHT := $(shell awk 'BEGIN {rows = ($(MEMORY_AREA) + $(CHANNEL_AREA) + $(CELL_AREA) / $(START_UTILIZATION)) / ($(WIDTH) - 2 * $(EDGE)) / 0.27; \
  printf "%.2f", int(rows + 0.999) * 0.27}')
export DIE_AREA := $(shell awk 'BEGIN {printf "0 0 %s %.2f", $(WIDTH), $(CORE_HEIGHT) + 2 * $(EDGE)}')
export CORE_AREA := $(shell awk 'BEGIN {printf "%.2f %.2f %.2f %.2f", $(EDGE), $(EDGE), $(WIDTH) - $(EDGE), $(CORE_HEIGHT) + $(EDGE)}')
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(FLOW_DIR)/partition_pdn.tcl

# scan: four chains, the flops swapped after the floorplan and stitched after global placement
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export LEVEL_PINS = $(LEVEL_DIR)/pins.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/pins_by_placement.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_EXCLUDE = *meta*
export SCAN_CHAINS = 0 1 2 3
export SCAN_FABRIC_CHAIN =

# placement; the density target stays two points over the starting utilization, so that the logic band fills
# evenly, since at 0.68 global routing overflowed where the cells crowded in its middle
export PLACE_DENSITY = 0.64
export TNS_END_PERCENT = 100

# clock tree, with the port budgets read again once the tree is built
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# the tree takes SLVT buffers, about a tenth faster than LVT, to stay within the partition's share of the
# insertion limit
export CTS_ARGS = -root_buf BUFx16f_ASAP7_75t_SL -tree_buf BUFx12f_ASAP7_75t_SL \
  -buf_list {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL} -max_skew 40
# the memory clock buffer drives the wire from its leaf to the memory pin (25 fF)
export MEMORY_CLOCK_BUFFER = BUFx16f_ASAP7_75t_SL
# the tag's channels are 10.8 um wide with no strap of their own, so a buffer 1.5 um off a memory's pins can
# stand 4.6 um from the nearest ground strap; 4 um of reach left one off every strap, at 1.40% of drop (run r17)
export MEMORY_BUFFER_STRAP_REACH = 6.0
# hold is repaired to 8 ps over the SDC's uncertainty, for the 4 to 6 ps by which flat timing reads hold inside a
# partition worse than the partition alone; at 15 ps nearly every scan input took a buffer
export HOLD_SLACK_MARGIN = 8
export SETUP_SLACK_MARGIN = 0

# routing on M2 to M6; signals leave the memory pins on M5 over the memories
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6
export FASTROUTE_TCL = $(FLOW_DIR)/global_route.tcl

# timing is repaired again on the extracted wires after detailed routing, as in the data partition
export POST_DETAIL_ROUTE_TCL = $(LEVEL_DIR)/route_post.tcl
# the sign-off command reads each corner in a session of its own, and read setup up to 3 ps worse than the
# flow's three-corner session (run r11), so the routed repair keeps 5 ps in hand
export ROUTED_SETUP_MARGIN = 5
export ROUTED_HOLD_MARGIN = 8
export ROUTED_HOLD_BUFFER_PERCENT = 20

# the memories have abstracts and no layout, so the GDS keeps their cells empty. The platform allows only
# fakeram.* to stay empty, and the register file (fakeregfile_128x64) would stop the merge.
export GDS_ALLOW_EMPTY = fake.*
