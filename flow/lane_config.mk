# a lane alone, for synthesis
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export DESIGN_NAME = dmap_lane
export SDC_FILE = $(DMAP_FLOW)/lane.sdc
export SYNTH_NETLIST_FILES =

# the lanes take the block's scale width
DMAP_SCALE_W := $(shell sed -n 's/^ *parameter int SCALE_W = \([0-9]*\).*/\1/p' $(DMAP_ROOT)/rtl/dmap.sv)
export SYNTH_SLANG_ARGS = -G SCALE_W=$(DMAP_SCALE_W)
