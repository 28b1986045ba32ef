export DESIGN_NAME = dmap
export PLATFORM = asap7

DMAP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export DMAP_ROOT
export DMAP_FLOW = $(DMAP_ROOT)/flow

# the hooks re-read the constraints after the clock tree, when SDC_FILE is gone
export DMAP_SDC = $(DMAP_ROOT)/constraints/dmap.sdc
export SDC_FILE = $(DMAP_SDC)

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# The stock reports add a timing run to every stage. The flow's own path and
# cell reports replace them.
export SKIP_REPORT_METRICS = 1

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export VERILOG_FILES ?= $(sort $(wildcard $(DMAP_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ASAP7_USE_VT = LVT SLVT RVT
export ABC_CLOCK_PERIOD_IN_PS = 1000
# The lanes are synthesized alone (flow/lane_config.mk), the rest with the
# lanes as black boxes, and flow/link_netlist.py joins the two netlists. Synthesized
# with the rest, a lane's mapping moved with every change elsewhere: in one
# netlist its stage-5 paths missed 1 ns by 79 ps before placement, while
# alone the same RTL met it by 202 ps.
export SYNTH_NETLIST_FILES ?= $(WORK_HOME)/dmap_linked.v

# floorplan
# outline fixed at RTL freeze
include $(DMAP_FLOW)/outline.mk
export MACRO_PLACEMENT_TCL = $(DMAP_FLOW)/macro_place.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export POST_FLOORPLAN_TCL = $(DMAP_FLOW)/scan_replace.tcl
export PDN_TCL = $(DMAP_FLOW)/pdn.tcl

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DMAP_FLOW)/scan_stitch.tcl
# spare cells (specification, "Spare cells")
export POST_GLOBAL_PLACE_TCL = $(DMAP_FLOW)/spares.tcl
export PRE_IO_PLACEMENT_TCL = $(DMAP_FLOW)/pins.tcl
export POST_DETAIL_PLACE_TCL = $(DMAP_FLOW)/global_connect.tcl

# clock tree and repair
export SKIP_CTS_REPAIR_TIMING = 1
# Sign-off, on extracted parasitics, reads a few ps away from the flow's
# repair, so each repair keeps a margin. Hold margins come from sign-off's
# slack against the tree stage's estimate at the fast corner, endpoint by
# endpoint (run "Hold margins by class"): register-to-register paths lost
# up to 5 ps in 99% of endpoints, paths from input ports and to the macros
# up to 13 ps and 10 ps. In run "Release 1.1" the input-port class lost up
# to 20.0 ps at its worst endpoint, so the port and macro margin is that
# loss and 1 ps. What routing takes beyond that, the ECO stage repairs on
# extracted parasitics.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 5
export DMAP_PORT_HOLD_MARGIN = 21
# The ECO stage reads its own extraction, whose worst hold lay 2.4 ps under
# sign-off's in the run "Release run".
export DMAP_ECO_HOLD_MARGIN = 3
# idle power steps (specification, "Idle power"): tree sizes the buffers
# over the clock gates at the tree stage and swaps leaky cells in the ECO
# stage; eco does both in the ECO stage (run "Idle power"); off, neither
export DMAP_IDLE_POWER ?= tree
export SLEW_MARGIN = 10
# fanout limit of the flow's own, set after the clock tree (flow/post_cts.tcl)
export DMAP_MAX_FANOUT = 64
export PRE_CTS_TCL = $(DMAP_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(DMAP_FLOW)/post_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# tree settings, derived in the specification (Clock tree)
export CLOCK_GATE_SPAN ?= 30
export CLOCK_GATE_SINKS ?= 96
export CLOCK_LEAF_SINKS ?= 24
export CLOCK_LEAF_DIAMETER ?= 24
export CLOCK_BUFFERS ?= $(CTS_BUF_LIST)
export CLOCK_ROOT_BUFFER ?= BUFx12_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $(CLOCK_LEAF_SINKS) -sink_clustering_max_diameter $(CLOCK_LEAF_DIAMETER) \
  -macro_clustering_size 4 -macro_clustering_max_diameter $(CLOCK_GATE_SPAN) \
  -buf_list {$(CLOCK_BUFFERS)} -root_buf $(CLOCK_ROOT_BUFFER)

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_DETAIL_ROUTE_TCL = $(DMAP_FLOW)/global_connect.tcl

# finishing
export PRE_FINAL_REPORT_TCL = $(DMAP_FLOW)/final_rc.tcl
export GDS_ALLOW_EMPTY = fake.*
