CLOCK_DB ?= $(FLOW_RESULTS)/6_final.odb
CLOCK_CORNERS ?= slow typical fast

.PHONY: clock-report

# insertion, skew and clock-pin slew of each clock, the tree's cells and the
# hold buffers by class
clock-report: $(figures_vars)
	status=0; for corner in $(CLOCK_CORNERS); do \
	  $(call figures_tcl,$(DMAP_ROOT)/scripts/clock_report.tcl,CLOCK_DB=$(abspath $(CLOCK_DB)) \
	    CLOCK_CORNER=$$corner) || status=1; \
	done; exit $$status

LANE_DB ?= $(FLOW_RESULTS)/6_final.odb

.PHONY: lane-report

# where each lane lies and its worst setup path, slow corner
lane-report: $(figures_vars)
	$(call figures_tcl,$(DMAP_ROOT)/scripts/lane_report.tcl,LANE_DB=$(abspath $(LANE_DB)))

HOLD_DB ?= $(FLOW_RESULTS)/6_final.odb
HOLD_SPEF ?=
HOLD_CORNER ?= fast
HOLD_MODE ?= func
HOLD_OUT ?= $(DMAP_ROOT)/build/hold/$(basename $(notdir $(HOLD_DB)))_$(HOLD_CORNER)_$(HOLD_MODE).tsv

.PHONY: hold-slack

# every endpoint's hold slack and class, one corner and mode; with no SPEF
# the tree stage's placement estimate
hold-slack: $(figures_vars)
	mkdir -p $(dir $(HOLD_OUT))
	$(call figures_tcl,$(DMAP_ROOT)/scripts/hold_slack.tcl,HOLD_DB=$(abspath $(HOLD_DB)) \
	  HOLD_SPEF=$(if $(HOLD_SPEF),$(abspath $(HOLD_SPEF))) HOLD_CORNER=$(HOLD_CORNER) \
	  HOLD_MODE=$(HOLD_MODE) HOLD_OUT=$(abspath $(HOLD_OUT)))

SLEW_DB ?= $(FLOW_RESULTS)/5_2_route.odb
SLEW_SPEF ?= $(FLOW_RESULTS)/5_2_eco.spef
SLEW_OUT ?= $(DMAP_ROOT)/build/slew/$(basename $(notdir $(SLEW_DB))).tsv

.PHONY: slew-compare

# worst load slew of each net of 8 loads or more, routed against the
# placement estimate, by fanout
slew-compare: $(figures_vars)
	mkdir -p $(dir $(SLEW_OUT))
	$(call figures_tcl,$(DMAP_ROOT)/scripts/slew_compare.tcl,SLEW_DB=$(abspath $(SLEW_DB)) \
	  SLEW_SPEF=$(abspath $(SLEW_SPEF)) SLEW_OUT=$(abspath $(SLEW_OUT)))
