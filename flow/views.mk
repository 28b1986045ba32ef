VIEWS_DB ?= $(FLOW_RESULTS)/6_final.odb
VIEWS_GDS ?= $(FLOW_RESULTS)/6_final.gds
VIEWS_DIR ?= $(DMAP_ROOT)/build/views
VIEWS_THREADS ?= 4
VIEWS_TIMEOUT ?= 3600

# Before the layout is routed, the rules can be tried with placement
# parasitics in the timing views: VIEWS_PARASITICS=placement.
VIEWS_PARASITICS ?= spef

VIEWS_CORNERS = slow fast typical
VIEWS_MODES = func shift

views_db = $(abspath $(VIEWS_DB))
views_dir = $(abspath $(VIEWS_DIR))
views_work = $(views_dir)/work
views_vars = $(views_work)/vars.sh
views_sdc_inputs = $(DMAP_ROOT)/constraints/dmap.sdc /opt/signoff/sdc.tcl
ifeq ($(VIEWS_PARASITICS),spef)
views_spef = $(views_dir)/dmap.spef
else ifneq ($(VIEWS_PARASITICS),placement)
$(error VIEWS_PARASITICS is spef or placement, not $(VIEWS_PARASITICS))
endif

VIEWS = $(addprefix $(views_dir)/dmap,.gds .lef .spef .v _nofill.v \
  $(VIEWS_CORNERS:%=_%.lib) $(VIEWS_MODES:%=_%.sdc))

.PHONY: views

views: $(VIEWS)

# An openroad session with the flow's settings, run in the work folder,
# where extraction can leave its dmap.totCap file:
# $(call views_tcl,SCRIPT,LOG,VARIABLE=VALUE ...)
views_tcl = cd $(views_work) && env FLOW_HOME=$(FLOW_HOME) VIEWS_DB=$(views_db) $(3) \
  bash -c 'source $(views_vars) && exec timeout $(VIEWS_TIMEOUT) $(OPENROAD) -no_init -no_splash \
  -exit -threads $(VIEWS_THREADS) $(DMAP_ROOT)/flow/$(1).tcl' > $(views_work)/$(2).log 2>&1 \
  || { status=$$?; tail -n 20 $(views_work)/$(2).log; \
  echo "views: $(1) ended with status $$status, see $(views_work)/$(2).log"; exit 1; }

# $(call views_check,FILE,PATTERN): the file exists, is not empty and
# holds a line that matches the pattern
views_check = test -s $(1) && grep -q -E '$(2)' $(1) \
  || { echo "views: $(1) is missing, empty or has no line matching '$(2)'"; exit 1; }

# The settings are written to the work folder, so that the flow's own copy
# is never rewritten while a stage reads it. Without MAKEFLAGS the settings
# leave out this make's command line, which would override the session's
# own VIEWS_DB.
$(views_vars): $(DMAP_ROOT)/flow/config.mk
	mkdir -p $(views_work)
	MAKEFLAGS= $(ORFS) vars OBJECTS_DIR=$(views_work) > /dev/null
	test -s $@

$(views_dir)/dmap.gds: $(VIEWS_GDS)
	mkdir -p $(views_work)
	cp $< $(views_work)/dmap.gds
	test -s $(views_work)/dmap.gds || { echo "views: $< is empty"; exit 1; }
	mv $(views_work)/dmap.gds $@

$(views_dir)/dmap.lef: $(views_db) $(DMAP_ROOT)/flow/views_lef.tcl | $(views_vars)
	rm -f $(views_work)/dmap.lef
	$(call views_tcl,views_lef,lef,VIEWS_LEF=$(views_work)/dmap.lef)
	$(call views_check,$(views_work)/dmap.lef,^END LIBRARY)
	grep -q '^MACRO dmap$$' $(views_work)/dmap.lef
	mv $(views_work)/dmap.lef $@

$(views_dir)/dmap.spef: $(views_db) $(DMAP_ROOT)/flow/views_spef.tcl | $(views_vars)
	rm -f $(views_work)/dmap.spef
	$(call views_tcl,views_spef,spef,VIEWS_SPEF=$(views_work)/dmap.spef)
	$(call views_check,$(views_work)/dmap.spef,^\*D_NET )
	mv $(views_work)/dmap.spef $@

$(views_dir)/dmap.v $(views_dir)/dmap_nofill.v &: $(views_db) $(DMAP_ROOT)/flow/views_netlist.tcl \
  | $(views_vars)
	rm -f $(views_work)/dmap.v $(views_work)/dmap_nofill.v
	$(call views_tcl,views_netlist,netlist,\
	  VIEWS_NETLIST=$(views_work)/dmap.v VIEWS_NOFILL=$(views_work)/dmap_nofill.v)
	$(call views_check,$(views_work)/dmap.v,^endmodule)
	$(call views_check,$(views_work)/dmap_nofill.v,^endmodule)
	mv $(views_work)/dmap.v $(views_work)/dmap_nofill.v $(views_dir)

# One corner to a session: with several corners loaded, the fast model
# gets clock-to-output delays close to the slow corner's.
$(VIEWS_CORNERS:%=$(views_dir)/dmap_%.lib): $(views_dir)/dmap_%.lib: $(views_db) \
  $(views_spef) $(views_sdc_inputs) $(DMAP_ROOT)/flow/views_timing.tcl $(DMAP_ROOT)/flow/gate_liberty.tcl | $(views_vars)
	rm -f $(views_work)/dmap_$*.lib
	$(call views_tcl,views_timing,lib_$*,VIEWS_CORNERS=$* VIEWS_SPEF=$(views_spef) \
	  VIEWS_LIB=$(views_work)/dmap_$*.lib DMAP_VIEW=1 SIGNOFF_MODE=func)
	$(call views_check,$(views_work)/dmap_$*.lib,^ *cell ?\("?dmap"?\))
	mv $(views_work)/dmap_$*.lib $@

# The constraints are written with every name and number resolved, in the
# flow's corners, so that they stand alone without the sign-off helper.
$(VIEWS_MODES:%=$(views_dir)/dmap_%.sdc): $(views_dir)/dmap_%.sdc: $(views_db) \
  $(views_spef) $(views_sdc_inputs) $(DMAP_ROOT)/flow/views_timing.tcl $(DMAP_ROOT)/flow/gate_liberty.tcl | $(views_vars)
	rm -f $(views_work)/dmap_$*.sdc
	$(call views_tcl,views_timing,sdc_$*,VIEWS_CORNERS='slow fast' VIEWS_SPEF=$(views_spef) \
	  VIEWS_SDC=$(views_work)/dmap_$*.sdc SIGNOFF_MODE=$*)
	$(call views_check,$(views_work)/dmap_$*.sdc,^create_clock .*cfg_clk)
	grep -q '^create_clock .*core_clk' $(views_work)/dmap_$*.sdc
	mv $(views_work)/dmap_$*.sdc $@

# read-back check
# Every view is read by a tool other than the one that wrote it. OpenSTA
# times the netlist, SPEF and SDC on the kit libraries at each corner and
# checks the slack against sign-off's, a parser of our own compares the
# pins of the netlist, LEF and Liberty, and KLayout measures the GDS
# against the LEF.
VIEWS_SIGNOFF_REPORT ?= $(DMAP_ROOT)/build/signoff/dmap/report.json
VIEWS_SLACK_PS ?= 5
VIEWS_CHECK_CORNERS ?= slow fast
VIEWS_SUPPLY_LAYER = M9
VIEWS_OBSTRUCTION_LAYERS = M1 M2 M3 M4 M5 M6 M7 M8 M9
VIEWS_PYTHON ?= $(PYTHON_EXE)
STA ?= sta

views_checked = $(views_dir)/check
views_sta = $(foreach mode,$(VIEWS_MODES),$(VIEWS_CHECK_CORNERS:%=$(views_checked)/sta_$(mode)_%.txt))
views_script = $(VIEWS_PYTHON) $(DMAP_ROOT)/scripts/views_check.py

# $(call views_pins,LEF): the pin check on the given abstract
views_pins = $(views_script) pins --lef $(1) --verilog $(views_dir)/dmap.v \
  $(VIEWS_CORNERS:%=--lib $(views_dir)/dmap_%.lib) --supply-layer $(VIEWS_SUPPLY_LAYER) \
  --obstruction-layers $(VIEWS_OBSTRUCTION_LAYERS) --tech-lef $$TECH_LEF
views_gds = $(views_script) gds --lef $(1) --gds $(2) --tech-lef $$TECH_LEF
views_slack = $(views_script) slack --report $(1) --lef $(views_dir)/dmap.lef --tech-lef $$TECH_LEF \
  --tolerance $(VIEWS_SLACK_PS) $(views_sta)
views_env = source $(views_vars) && test -n "$(VIEWS_PYTHON)" && test -s "$$TECH_LEF"

.PHONY: views-check views-check-demo

# One OpenSTA session for each mode and corner, each on one thread, so that
# VIEWS_THREADS sessions run side by side.
$(views_sta): $(views_checked)/sta_%.txt: $(VIEWS) $(DMAP_ROOT)/flow/views_check_sta.tcl $(DMAP_ROOT)/flow/gate_liberty.tcl | $(views_vars)
	mkdir -p $(views_checked)
	rm -f $@.part
	cd $(views_checked) && env VIEWS_MODE=$(firstword $(subst _, ,$*)) VIEWS_CORNER=$(lastword $(subst _, ,$*)) \
	  VIEWS_NETLIST=$(views_dir)/dmap.v VIEWS_SPEF=$(views_dir)/dmap.spef \
	  VIEWS_SDC=$(views_dir)/dmap_$(firstword $(subst _, ,$*)).sdc \
	  VIEWS_LIB=$(views_dir)/dmap_$(lastword $(subst _, ,$*)).lib VIEWS_CHECK_REPORT=$@.part \
	  VIEWS_CHECK_PATHS=$(views_checked)/sta_$* \
	  bash -c 'source $(views_vars) && exec timeout $(VIEWS_TIMEOUT) $(STA) -no_init -no_splash -exit \
	  -threads 1 $(DMAP_ROOT)/flow/views_check_sta.tcl' > $(views_checked)/sta_$*.log 2>&1 \
	  || { status=$$?; tail -n 20 $(views_checked)/sta_$*.log; \
	  echo "views: sta for $* ended with status $$status, see $(views_checked)/sta_$*.log"; exit 1; }
	mv $@.part $@

# Each check runs even after an earlier one fails, and the target fails if
# any did.
views-check: $(VIEWS) | $(views_vars)
	$(MAKE) --no-print-directory -j $(VIEWS_THREADS) $(views_sta)
	bash -c '$(views_env) || exit 1; status=0; \
	  $(call views_pins,$(views_dir)/dmap.lef) || status=1; \
	  $(call views_gds,$(views_dir)/dmap.lef,$(views_dir)/dmap.gds) || status=1; \
	  $(call views_slack,$(VIEWS_SIGNOFF_REPORT)) || status=1; \
	  exit $$status'

# A LEF without det_data[0], a GDS at twice its size, a sign-off report
# whose SS setup slack is 10 ps lower and a missing report must each fail
# by their own lines, and not by a crash.
views_demo = $(views_dir)/demo
views-check-demo: $(views_sta) | $(views_vars)
	mkdir -p $(views_demo)
	$(VIEWS_PYTHON) $(DMAP_ROOT)/scripts/views_check_spoil.py --lef $(views_dir)/dmap.lef $(views_demo)/dmap.lef \
	  --pin 'det_data[0]' --gds $(views_dir)/dmap.gds $(views_demo)/dmap.gds --scale 2 \
	  --report $(VIEWS_SIGNOFF_REPORT) $(views_demo)/report.json --figure setup_slack_func_SS_ns --shift -0.010
	bash -c '$(views_env) && cd $(views_demo) && \
	  { $(call views_pins,dmap.lef); test $$? -ne 0; } > pins.txt && \
	  { $(call views_gds,$(views_dir)/dmap.lef,dmap.gds); test $$? -ne 0; } > gds.txt && \
	  { $(call views_slack,report.json); test $$? -ne 0; } > slack.txt && \
	  { $(call views_slack,missing.json); test $$? -ne 0; } > missing.txt' \
	  ; status=$$?; cd $(views_demo) && grep -h '^FAIL' pins.txt gds.txt slack.txt missing.txt; \
	  test $$status -eq 0 && grep -q '^FAIL pins netlist in lef: .*missing det_data\[0\]$$' pins.txt \
	  && grep -q '^FAIL pins dmap_slow.lib in lef: .*missing det_data\[0\]$$' pins.txt \
	  && grep -q '^FAIL gds size: bounding box 455.22 x 303.48 um' gds.txt \
	  && grep -q '^FAIL slack func slow setup: .* +10.0 ps apart' slack.txt \
	  && grep -q '^FAIL sign-off report: no figures in missing.json' missing.txt
	rm -rf $(views_demo)
