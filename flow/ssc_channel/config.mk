# Channel partition flow settings

export PROJECT_ROOT := $(realpath $(dir $(DESIGN_CONFIG))/../..)
export PROJECT_FLOW_LIB := $(PROJECT_ROOT)/flow/lib
CHANNEL_FLOW := $(PROJECT_ROOT)/flow/ssc_channel

export DESIGN_NAME = ssc_channel
export DESIGN_NICKNAME = ssc_channel
export PLATFORM = asap7

# Design sources
ifeq ($(VERILOG_FILES),)
  $(error VERILOG_FILES is set by the project's Makefile)
endif
export SDC_FILE = $(PROJECT_ROOT)/constraints/ssc_channel.func.sdc
export CHANNEL_SDC = $(SDC_FILE)

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fakeregfile.*

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# Corners for timing repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
export CHANNEL_HEIGHT_UM = 64.8
export CHANNEL_UTILIZATION = 0.54
# Pinned at the width that 54% gave in run 009, since the top's floorplan depends on it
export CHANNEL_WIDTH_UM = 163.296
export CHANNEL_CORE_MARGIN_UM = 1.08
export CHANNEL_PIN_LAYER = M3
export PRE_FLOORPLAN_TCL = $(CHANNEL_FLOW)/setup.tcl
export FOOTPRINT_TCL = $(CHANNEL_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(CHANNEL_FLOW)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(CHANNEL_FLOW)/floorplan.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(CHANNEL_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(CHANNEL_FLOW)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(CHANNEL_FLOW)/fences.tcl
export POST_DETAIL_PLACE_TCL = $(CHANNEL_FLOW)/repair.tcl
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1

# Scan chains, as clock port and chain count in chain order, and the ports that no chain may end behind
export CHANNEL_SCAN_PLAN = core_clk 6 phy_rx_clk 1 ring_clk 1
export CHANNEL_ASYNC_PORTS = phy_rx_rst_n
