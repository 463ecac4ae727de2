export PLATFORM = asap7
export DESIGN_NAME = slc_data
export DESIGN_NICKNAME = slc_data

LEVEL_DIR := $(dir $(DESIGN_CONFIG))
PROJECT := $(abspath $(LEVEL_DIR)/../..)
MACRO_VIEWS := $(FLOW_HOME)/platforms/asap7

# libraries: the first threshold gives flops and clock buffers
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(MACRO_VIEWS)/lef/fakeram_256x128.lef $(MACRO_VIEWS)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(MACRO_VIEWS)/lib/NLDM/fakeram_256x128.lib $(MACRO_VIEWS)/lib/NLDM/fakeram_256x64.lib
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# constraints, read again after the clock tree under a name of our own
export SDC_FILE = $(PROJECT)/constraints/slc_data.sdc
export LEVEL_SDC = $(SDC_FILE)

# floorplan: 184 x 160 um, the memory band on the south side and the bus pins on the north (spine) edge
export DIE_AREA = 0 0 184 160
export CORE_AREA = 1.08 1.08 182.92 158.92
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(LEVEL_DIR)/../partition_pdn.tcl

# scan: four chains, the flops swapped after the floorplan and stitched after global placement
export POST_FLOORPLAN_TCL = $(LEVEL_DIR)/../scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/../scan_stitch.tcl
export SCAN_EXCLUDE = *meta*
export SCAN_CHAINS = 0 1 2 3
export SCAN_FABRIC_CHAIN =

# placement
export PLACE_DENSITY = 0.68
export TNS_END_PERCENT = 100

# clock tree, with the port budgets read again once the tree is built
export PRE_CTS_TCL = $(LEVEL_DIR)/../cts_pre.tcl
export POST_CTS_TCL = $(LEVEL_DIR)/../cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# routing on M2 to M6; signals leave the memory pins on M5 over the memories
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6
export FASTROUTE_TCL = $(LEVEL_DIR)/../global_route.tcl
