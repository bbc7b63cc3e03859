# Top level flow settings

export PROJECT_ROOT := $(realpath $(dir $(DESIGN_CONFIG))/../..)
export PROJECT_FLOW_LIB := $(PROJECT_ROOT)/flow/lib
export TOP_FLOW := $(PROJECT_ROOT)/flow/ssc_top

export DESIGN_NAME = ssc_top
export DESIGN_NICKNAME = ssc_top
export PLATFORM = asap7

# The spine's own sources, with the partition as a black box from its Liberty view
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/rtl/,ssc_pkg.sv ssc_clock_gate.sv ssc_sync.sv ssc_reset_sync.sv \
	ssc_fabric_port.sv ssc_request_xbar.sv ssc_response_xbar.sv ssc_ring_hub.sv ssc_top.sv)
export SDC_FILE = $(PROJECT_ROOT)/constraints/ssc_top.func.sdc
export TOP_SDC = $(SDC_FILE)

# Partition views
export TOP_VIEWS ?= $(PROJECT_ROOT)/build/views
export ADDITIONAL_LEFS = $(TOP_VIEWS)/ssc_channel.lef
export ADDITIONAL_LIBS = $(TOP_VIEWS)/ssc_channel_slow.lib

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# Each partition its own reset registers (budget check, core_rst_n)
export SYNTH_CANONICALIZE_TCL = $(TOP_FLOW)/synth_keep.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# Corners for timing repair, each with the partition's view of that corner
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_VIEWS)/ssc_channel_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_VIEWS)/ssc_channel_fast.lib

# Floorplan
export TOP_CHANNEL_GAP_UM = 5.0
export TOP_PHY_STRIP_ROWS = 8
export TOP_CORE_MARGIN_UM = 1.08
export TOP_SPINE_UTILIZATION = 0.5
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/setup.tcl
export FOOTPRINT_TCL = $(TOP_FLOW)/floorplan.tcl
export MACRO_PLACE_HALO = 0 0
# At least half the channel between two partitions, so that no row is left in it
export MACRO_ROWS_HALO_X = 3.0
# One row between a partition's long edge and the top's rows, so that no M1 or M2 rail runs along the
# partition's obstruction at its edge (run 010 shorted four VSS rails there)
export MACRO_ROWS_HALO_Y = 0.27
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Pins
export TOP_WEST_EAST_LAYER = M4
export TOP_NORTH_SOUTH_LAYER = M5
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Power grid
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
# Spine M6 straps, which the spine height allows for
export TOP_M6_STRAP_WIDTH_UM = 0.288
export TOP_M6_STRAP_PITCH_UM = 5.4
# M7 straps on a pitch that divides the partitions' spacing (168.48 um is 39 pitches), so that every copy
# sees the same straps over its M6 pins, one of each rail across its centre column. The kit allows M7 at
# most 0.64 um wide, and the top's signals use about 1% of M7 (run 010's global route).
export TOP_M7_STRAP_WIDTH_UM = 0.544
export TOP_M7_STRAP_PITCH_UM = 4.32
export TOP_M7_STRAP_OFFSET_UM = 2.528
# M8 and M9 straps of each rail every 8 um, a fifth of the bump pitch, 1.8 um wide (the kit's limit is
# 2 um, with 1 um between wide straps)
export TOP_UPPER_STRAP_PITCH_UM = 8.0
export TOP_UPPER_STRAP_WIDTH_UM = 1.8
# Assumed power bumps, each rail on a 40 um grid, the two rails offset by half of it
export TOP_BUMP_PITCH_UM = 40.0
export TOP_BUMP_OFFSET_UM = 10.0

# Scan, as clock port and chain count for the spine, numbered on from the partitions' chains
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan_replace.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/scan_stitch.tcl
export TOP_SCAN_PLAN = core_clk 7 ring_clk 1
export TOP_FIRST_SPINE_CHAIN = 32

# Placement
export PLACE_DENSITY = 0.45
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW)/bands_release.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/place_repair.tcl
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1

# Clock tree, with timing repair after the SDC is read again against the built tree
export PRE_CTS_TCL = $(TOP_FLOW)/clock.tcl
export POST_CTS_TCL = $(TOP_FLOW)/post_clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Global routing's repairs keep the fanout limit of the placement repair, and repair port hold with margin
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/route_limits.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/route_release.tcl

# Final report, whose drop analysis needs a resistance on M8 and M9
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_rc.tcl
