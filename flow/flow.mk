DMAP_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_WORK ?= $(DMAP_ROOT)/build/flow
FLOW_CORES ?= 8
OPENROAD ?= openroad

# The platform sets its own list, so the full list goes on the command line.
# DFFHQx4 and DFFLQx4 have no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(DMAP_ROOT)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) \
  NUM_CORES=$(FLOW_CORES) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  $(FLOW_ARGS)

FLOW_RESULTS = $(FLOW_WORK)/results/asap7/dmap/base
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/dmap/base

# An openroad session of our own with the flow's settings in its
# environment: $(call flow_tcl,SCRIPT,VARIABLE=VALUE ...)
FLOW_VARS = $(FLOW_WORK)/objects/asap7/dmap/base/vars.sh
flow_tcl = $(ORFS) vars >/dev/null && cd $(FLOW_HOME) && env $(2) bash -c 'source $(FLOW_VARS) && \
  exec $(OPENROAD) -no_init -no_splash -exit -threads $(FLOW_CORES) $(1)'

# the same with openroad -python: $(call flow_py,SCRIPT ARGUMENTS,VARIABLE=VALUE ...)
flow_py = $(ORFS) vars >/dev/null && cd $(FLOW_HOME) && env $(2) bash -c 'source $(FLOW_VARS) && \
  exec $(OPENROAD) -python -no_splash -exit $(1)'

.PHONY: flow-synth flow-floorplan flow-place flow-check flow-check-demo \
  flow-report flow-ci flow-times flow-cts flow-route flow-final flow-outline-check

# The lanes first, then the rest with the lanes as black boxes, then the
# two joined (flow/config.mk); a changed join makes the synthesis stale.
# The joined netlist leaves no canonical design behind, so its stand-in and
# the results are stamped in order, and later stages do not start again
# from synthesis. The Vt share is reported here and held to its limit on the placed
# netlist, after the flow has traded spare slack for slower cells.
orfs_part = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(1) WORK_HOME=$(2) \
  NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(FLOW_ARGS)
LANE_NETLIST = $(FLOW_WORK)/lane/results/asap7/dmap_lane/base/1_2_yosys.v
TOP_NETLIST = $(FLOW_WORK)/top/results/asap7/dmap/base/1_2_yosys.v

flow-synth:
	$(call orfs_part,$(DMAP_ROOT)/flow/lane_config.mk,$(FLOW_WORK)/lane) $(LANE_NETLIST)
	$(call orfs_part,$(DMAP_ROOT)/flow/config.mk,$(FLOW_WORK)/top) SYNTH_NETLIST_FILES= \
	  SYNTH_BLACKBOXES=dmap_lane $(TOP_NETLIST)
	python3 $(DMAP_ROOT)/flow/link_netlist.py $(LANE_NETLIST) $(TOP_NETLIST) \
	  $$(sed -n 's/^ *parameter int SCALE_W = \([0-9]*\).*/\1/p' $(DMAP_ROOT)/rtl/dmap.sv) \
	  $(FLOW_WORK)/dmap_linked.new
	if [ ! -f $(FLOW_RESULTS)/1_synth.odb ] || \
	    ! cmp -s $(FLOW_WORK)/dmap_linked.new $(FLOW_WORK)/dmap_linked.v; then \
	  mv $(FLOW_WORK)/dmap_linked.new $(FLOW_WORK)/dmap_linked.v && \
	  rm -f $(FLOW_RESULTS)/1_2_yosys.v && $(ORFS) synth && \
	  touch $(FLOW_RESULTS)/1_1_yosys_canonicalize.rtlil && \
	  touch $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc && \
	  touch $(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/1_synth.sdc; fi
	@mkdir -p $(FLOW_REPORTS)
	$(call flow_tcl,$(DMAP_ROOT)/flow/cell_report.tcl,FLOW_DB=$(FLOW_RESULTS)/1_synth.odb) \
	  > $(FLOW_REPORTS)/dmap_cells_synth.txt; cat $(FLOW_REPORTS)/dmap_cells_synth.txt

# The outline was fixed at RTL freeze. A netlist whose area with scan would
# give another outline at 54% shows here as a difference.
flow-outline-check: flow-synth
	$(call flow_tcl,$(DMAP_ROOT)/flow/outline.tcl,FLOW_DB=$(FLOW_RESULTS)/1_synth.odb \
	  DMAP_OUTLINE=$(FLOW_WORK)/outline.mk)
	diff <(grep -v '^#' $(DMAP_ROOT)/flow/outline.mk) <(grep -v '^#' $(FLOW_WORK)/outline.mk)

# Synthesis keeps a copy of the constraints, which the later stages read.
# A newer SDC replaces the copy, so the flow restarts from the floorplan.
flow-floorplan: flow-synth
	if [ $(DMAP_ROOT)/constraints/dmap.sdc -nt $(FLOW_RESULTS)/1_synth.sdc ]; then \
	  cp $(DMAP_ROOT)/constraints/dmap.sdc $(FLOW_RESULTS)/1_synth.sdc; fi
	$(ORFS) floorplan

flow-place: flow-floorplan
	$(ORFS) place

flow-check: flow-place
	$(call flow_tcl,$(DMAP_ROOT)/flow/cell_report.tcl,FLOW_DB=$(FLOW_RESULTS)/3_place.odb) \
	  > $(FLOW_REPORTS)/dmap_cells_placed.txt; status=$$?; \
	  cat $(FLOW_REPORTS)/dmap_cells_placed.txt; exit $$status
	$(call flow_tcl,$(DMAP_ROOT)/flow/ci_checks.tcl,FLOW_DB=$(FLOW_RESULTS)/3_place.odb)
	$(call flow_tcl,$(DMAP_ROOT)/flow/ci_checks.tcl,\
	  FLOW_DB=$(FLOW_RESULTS)/3_place.odb SIGNOFF_MODE=func CHECK_LAYOUT=0)
	$(call flow_tcl,$(DMAP_ROOT)/scripts/check_floorplan.tcl,\
	  FLOW_DB=$(FLOW_RESULTS)/3_place.odb FLOORPLAN_DB=$(FLOW_RESULTS)/2_floorplan.odb)
	$(MAKE) --no-print-directory spare-report SPARE_DB=$(FLOW_RESULTS)/3_place.odb

# Spare cells against the plan (specification, "Spare cells"): count, mix,
# ties, dont_touch, the clock gates and the largest distance from a
# standard cell to a cluster. Release 1.2.1 uses some of them:
# SPARE_FLAGS=--used lists those.
SPARE_DB ?= $(FLOW_RESULTS)/6_final.odb
SPARE_FLAGS ?=
SPARE_REPORT ?= $(FLOW_REPORTS)/dmap_spares.txt
PYTHON_ODB = $(OPENROAD) -python -no_splash -exit
.PHONY: spare-report spare-report-demo
spare-report:
	@mkdir -p $(dir $(SPARE_REPORT))
	set -o pipefail; $(PYTHON_ODB) $(DMAP_ROOT)/scripts/spare_report.py $(SPARE_DB) $(SPARE_FLAGS) \
	  2>&1 | grep -v '^\[WARNING ORD-0039\]' | tee $(SPARE_REPORT)

# A database with one cluster removed must fail the spare report, on the
# gap and on the distance, by its own lines and not by a crash; so must one
# with a spare clock gate opened, and one with a spare flop moved onto a
# far gate of its band.
spare-report-demo: flow-place
	$(PYTHON_ODB) $(DMAP_ROOT)/scripts/spare_spoil.py $(FLOW_RESULTS)/3_place.odb \
	  $(FLOW_WORK)/spare_spoiled.odb spare_040
	! $(PYTHON_ODB) $(DMAP_ROOT)/scripts/spare_report.py $(FLOW_WORK)/spare_spoiled.odb \
	  > $(FLOW_WORK)/spare_spoiled.txt 2>&1
	grep '^FAIL' $(FLOW_WORK)/spare_spoiled.txt
	grep -q '^FAIL cluster spare_040 missing' $(FLOW_WORK)/spare_spoiled.txt
	grep -q '^FAIL distance' $(FLOW_WORK)/spare_spoiled.txt
	$(PYTHON_ODB) $(DMAP_ROOT)/scripts/spare_spoil.py $(FLOW_RESULTS)/3_place.odb \
	  $(FLOW_WORK)/spare_spoiled.odb spare_gate_b1_3
	! $(PYTHON_ODB) $(DMAP_ROOT)/scripts/spare_report.py $(FLOW_WORK)/spare_spoiled.odb \
	  > $(FLOW_WORK)/spare_spoiled.txt 2>&1
	grep '^FAIL' $(FLOW_WORK)/spare_spoiled.txt
	grep -q '^FAIL spare_gate_b1_3: enable not from spare_gate_b1_en/QN' $(FLOW_WORK)/spare_spoiled.txt
	$(PYTHON_ODB) $(DMAP_ROOT)/scripts/spare_spoil.py $(FLOW_RESULTS)/3_place.odb \
	  $(FLOW_WORK)/spare_spoiled.odb spare_010_flop_0
	! $(PYTHON_ODB) $(DMAP_ROOT)/scripts/spare_report.py $(FLOW_WORK)/spare_spoiled.odb \
	  > $(FLOW_WORK)/spare_spoiled.txt 2>&1
	grep '^FAIL' $(FLOW_WORK)/spare_spoiled.txt
	grep -q '^FAIL spare_gate_b0_0: its flops spread over' $(FLOW_WORK)/spare_spoiled.txt
	rm -f $(FLOW_WORK)/spare_spoiled.odb $(FLOW_WORK)/spare_spoiled.txt

flow-report: flow-place
	$(call flow_tcl,$(DMAP_ROOT)/flow/path_report.tcl,FLOW_DB=3_place.odb FLOW_SDC=3_place.sdc \
	  FLOW_REPORT=$(FLOW_REPORTS)/dmap_paths_placed.txt)
	sed '/^Startpoint/,$$d' $(FLOW_REPORTS)/dmap_paths_placed.txt

# A rotated record buffer, a moved pin, a fifth record buffer and a taller
# die must each fail the floorplan check, by its own lines and not by a
# crash.
flow-check-demo: flow-place
	$(call flow_tcl,$(DMAP_ROOT)/flow/spoil.tcl,\
	  FLOW_DB=$(FLOW_RESULTS)/3_place.odb SPOILED_DB=$(FLOW_WORK)/spoiled.odb)
	( $(call flow_tcl,$(DMAP_ROOT)/scripts/check_floorplan.tcl,\
	  FLOW_DB=$(FLOW_WORK)/spoiled.odb FLOORPLAN_DB=$(FLOW_WORK)/spoiled.odb) ) \
	  > $(FLOW_WORK)/spoiled.txt; status=$$?; grep '^FAIL' $(FLOW_WORK)/spoiled.txt; \
	  test $$status -ne 0 && grep -q '^FAIL record buffer' $(FLOW_WORK)/spoiled.txt \
	  && grep -q '^FAIL pins detector' $(FLOW_WORK)/spoiled.txt \
	  && grep -q '^FAIL utilization' $(FLOW_WORK)/spoiled.txt \
	  && grep -q '^FAIL outline frozen die' $(FLOW_WORK)/spoiled.txt
	rm -f $(FLOW_WORK)/spoiled.odb $(FLOW_WORK)/spoiled.txt

flow-ci: flow-check flow-report flow-times spare-report-demo

flow-times:
	$(ORFS) elapsed

flow-cts: flow-place
	$(ORFS) cts

# The ECO stage repairs what detailed routing left and then fills, so the
# stock route target only copies its database: setup first by Vt swap,
# which reroutes nothing, then sizing and buffering with an incremental
# route.
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/dmap/base

.PHONY: flow-eco
flow-route: flow-cts
	$(ORFS) 5_2_route
	$(MAKE) --no-print-directory $(FLOW_RESULTS)/5_2_eco.odb
	$(ORFS) route

flow-eco: flow-route

# A repair that adds or resizes cells leaves 5_2_eco_nets.txt: those nets
# are routed by flow/eco_route.py with every other wire held, and the
# finish step fills and reports.
$(FLOW_RESULTS)/5_2_eco.odb: $(FLOW_RESULTS)/5_2_route.odb $(DMAP_ROOT)/flow/eco.tcl $(DMAP_ROOT)/flow/eco_route.py \
  $(DMAP_ROOT)/flow/eco_drc.tcl
	@mkdir -p $(FLOW_LOGS)
	rm -f $(FLOW_RESULTS)/5_2_eco_nets.txt
	set -o pipefail; ( $(call flow_tcl,$(DMAP_ROOT)/flow/eco.tcl,DMAP_ECO_STEP=extract) && \
	  $(call flow_tcl,$(DMAP_ROOT)/flow/eco.tcl) && \
	  if [ -f $(FLOW_RESULTS)/5_2_eco_nets.txt ]; then \
	    $(call flow_py,$(DMAP_ROOT)/flow/eco_route.py $(FLOW_RESULTS)/5_2_eco_patched.odb \
	      $(FLOW_RESULTS)/5_2_eco_nets.txt $(FLOW_RESULTS)/5_2_eco_routed.odb $(FLOW_WORK)/eco/base,\
	      NUM_CORES=$(FLOW_CORES)) && \
	    $(call flow_tcl,$(DMAP_ROOT)/flow/eco.tcl,DMAP_ECO_STEP=finish_extract) && \
	    $(call flow_tcl,$(DMAP_ROOT)/flow/eco.tcl,DMAP_ECO_STEP=finish); \
	  fi ) 2>&1 | tee $(FLOW_LOGS)/5_2_eco.log

flow-final: flow-route
	$(ORFS) finish

# rerun from a stage: make flow-clean-floorplan flow-place
flow-clean-%:
	$(ORFS) clean_$*
