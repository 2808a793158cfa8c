# HAND-OFF INPUTS
# HANDOFF_BUILD names the folder that holds both levels' final databases and
# their sign-off runs, for example make handoff HANDOFF_BUILD=/elsewhere/build.
# HANDOFF_RUN names the runs of runs/index.rst that made those databases, and
# must be given again when they change.
HANDOFF_BUILD ?= build
HANDOFF_CHANNEL ?= $(HANDOFF_BUILD)/rdo_channel
HANDOFF_TOP ?= $(HANDOFF_BUILD)/rdo_top
HANDOFF_SIGNOFF ?= $(HANDOFF_BUILD)/signoff
HANDOFF_COMMIT ?= $(shell git rev-parse --short HEAD)
HANDOFF_RUN ?= runs channel-route-5 and top-route-1 with their sign-off runs
HANDOFF_DIR ?= build/handoff
LANE_REPORT ?= runs/rdo_lane_capture.rpt

.PHONY: lane-report lane-report-bad handoff

# LANE CAPTURE REPORT
# Flat across both levels at every corner (about 5 minutes).
lane-report:
	LANE_TOP_DB=$(HANDOFF_TOP)/6_final.odb LANE_CHANNEL_DB=$(HANDOFF_CHANNEL)/6_final.odb \
	  LANE_VIEWS=$(HANDOFF_CHANNEL) LANE_REPORT=$(LANE_REPORT) \
	  LANE_TOP_SPEF=$(HANDOFF_SIGNOFF)/rdo_top/parasitics/CORNER.spef \
	  LANE_CHANNEL_SPEF=$(HANDOFF_SIGNOFF)/rdo_channel/parasitics/CORNER.spef \
	  LANE_COMMIT="$(HANDOFF_COMMIT)" LANE_RUN="$(HANDOFF_RUN)" \
	  $(OPENROAD) scripts/lane_report.tcl

lane-report-bad:
	tests/own/lane_report_bad.sh $(HANDOFF_TOP)/6_final.odb $(HANDOFF_CHANNEL) $(HANDOFF_SIGNOFF)

# HAND-OFF VIEWS
# GDS, abstract, Liberty at three corners, netlist, SPEF at three corners and
# the SDC of both modes for each level, each read back by the tool that
# consumes it, then the manifest (about 10 minutes). The channel's abstract and
# Liberty are the files that the top was signed off with. Sign-off's
# extraction gives the SPEF.
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_STEP := scripts/handoff_step.sh $(HANDOFF_WORK)
handoff_session = HANDOFF_OUT=$(HANDOFF_DIR) HANDOFF_VIEWS=$(HANDOFF_CHANNEL) HANDOFF_DB=$(HANDOFF_BUILD)/$(1)/6_final.odb \
  HANDOFF_SPEF=$(HANDOFF_SIGNOFF)/$(1)/parasitics/CORNER.spef
kit_corner_slow := slow_1p08V_125C
kit_corner_typ := typ_1p20V_25C
kit_corner_fast := fast_1p32V_m40C

handoff:
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_WORK) $(HANDOFF_DIR)/rdo_channel $(HANDOFF_DIR)/rdo_top
	cp $(HANDOFF_CHANNEL)/6_final.gds $(HANDOFF_DIR)/rdo_channel/rdo_channel.gds
	cp $(HANDOFF_TOP)/6_final.gds $(HANDOFF_DIR)/rdo_top/rdo_top.gds
	cp $(HANDOFF_CHANNEL)/rdo_channel.lef $(HANDOFF_CHANNEL)/rdo_channel_slow.lib $(HANDOFF_CHANNEL)/rdo_channel_typ.lib \
	  $(HANDOFF_CHANNEL)/rdo_channel_fast.lib $(HANDOFF_DIR)/rdo_channel/
	$(foreach level,rdo_channel rdo_top,$(foreach corner,slow typ fast, \
	  cp $(HANDOFF_SIGNOFF)/$(level)/parasitics/$(kit_corner_$(corner)).spef $(HANDOFF_DIR)/$(level)/$(level)_$(corner).spef &&)) true

# Netlists, the top's abstract, constraints and the top's timing models
	$(foreach level,rdo_channel rdo_top,$(HANDOFF_STEP) netlist_$(level) env HANDOFF_STEP=netlist,$(level) \
	  $(call handoff_session,$(level)) $(OPENROAD) scripts/handoff_views.tcl &&) true
	$(foreach level,rdo_channel rdo_top,$(foreach mode,func shift,$(HANDOFF_STEP) sdc_$(level)_$(mode) \
	  env HANDOFF_STEP=sdc,$(level),$(mode) $(call handoff_session,$(level)) $(OPENROAD) scripts/handoff_views.tcl &&)) true
	$(foreach corner,slow typ fast,$(HANDOFF_STEP) liberty_rdo_top_$(corner) env HANDOFF_STEP=liberty,rdo_top,$(corner) \
	  $(call handoff_session,rdo_top) $(OPENROAD) scripts/handoff_views.tcl &&) true

# Read back
	$(foreach level,rdo_channel rdo_top,$(HANDOFF_STEP) read_lef_$(level) env HANDOFF_TOOL=openroad HANDOFF_LEVEL=$(level) \
	  HANDOFF_OUT=$(HANDOFF_DIR) $(OPENROAD) scripts/handoff_read.tcl &&) true
	$(foreach level,rdo_channel rdo_top,$(HANDOFF_STEP) read_views_$(level) env HANDOFF_TOOL=sta HANDOFF_LEVEL=$(level) \
	  HANDOFF_OUT=$(HANDOFF_DIR) sta -no_init -no_splash -threads $(NUM_THREADS) -exit scripts/handoff_read.tcl &&) true
	$(HANDOFF_STEP) read_gds $(KLAYOUT_PYTHON) scripts/handoff_gds.py \
	  $(HANDOFF_DIR)/rdo_channel/rdo_channel.gds:rdo_channel:RM_IHPSG13_1P_256x32_c2_bm_bist:RM_IHPSG13_1P_64x64_c2_bm_bist \
	  $(HANDOFF_DIR)/rdo_top/rdo_top.gds:rdo_top:rdo_channel:RM_IHPSG13_1P_256x64_c2_bm_bist
	grep -h '^PASS' $(HANDOFF_WORK)/read_*.log
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF_DIR) $(HANDOFF_BUILD) $(HANDOFF_SIGNOFF) "$(HANDOFF_COMMIT)" "$(HANDOFF_RUN)"
