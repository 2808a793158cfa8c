# TOP LEVEL
TOP := build/rdo_top
rdo_top_RTL ?= $(or $(call design_files,rdo_top),$(wildcard rtl/*.sv))
rdo_top_SDC := constraints/rdo_top.func.sdc constraints/rdo_top.shift.sdc
rdo_top_TCL := flow/rdo_top/setup.tcl flow/rdo_top/open.tcl $(COMMON_TCL)
rdo_top_MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist

# The channel's abstract and timing views; PARTITION_DIR can point elsewhere
# while the channel is not yet placed.
PARTITION_DIR ?= $(CHANNEL)
export PARTITION_DIR
# The channel's LEF is written by its final stage and has no rule, so it is a
# prerequisite only once it exists. check_top_inputs hashes it in every case.
rdo_top_VIEWS := $(wildcard $(PARTITION_DIR)/rdo_channel.lef) \
  $(PARTITION_DIR)/rdo_channel_slow.lib $(PARTITION_DIR)/rdo_channel_fast.lib
rdo_top_FLOW := $(rdo_top_TCL) $(rdo_top_SDC) $(rdo_top_VIEWS) $(call kit_files,$(rdo_top_MACROS))
check_top_inputs = $(call check_inputs,openroad,$(PARTITION_DIR)/rdo_channel.lef)

$(TOP)/1_synth.v: $(TOP)/1_synth.inputs
	$(call run_stage,rdo_top,1_synth,RTL_FILES="$(rdo_top_RTL)" $(YOSYS) flow/rdo_top/synth.tcl)
$(TOP)/1_synth.inputs: $(rdo_top_RTL) flow/rdo_top/synth.tcl flow/rdo_top/setup.tcl flow/common/platform.tcl \
    $(call kit_files,$(rdo_top_MACROS)) FORCE
	$(call check_inputs,yosys)

$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.inputs
	$(call run_stage,rdo_top,2_floorplan,$(OPENROAD) flow/rdo_top/run_floorplan.tcl)
$(TOP)/2_floorplan.inputs: $(TOP)/1_synth.v flow/rdo_top/run_floorplan.tcl flow/rdo_top/floorplan.tcl flow/common/scan.tcl \
    $(rdo_top_FLOW) FORCE
	$(check_top_inputs)

$(TOP)/3_1_place_gp.odb: $(TOP)/3_1_place_gp.inputs
	$(call run_stage,rdo_top,3_1_place_gp,PLACE_STEP=global $(OPENROAD) flow/rdo_top/run_place.tcl)
$(TOP)/3_1_place_gp.inputs: $(TOP)/2_floorplan.odb flow/rdo_top/run_place.tcl flow/common/scan.tcl $(rdo_top_FLOW) FORCE
	$(check_top_inputs)

$(TOP)/3_place.odb: $(TOP)/3_place.inputs
	$(call run_stage,rdo_top,3_place,PLACE_STEP=detail $(OPENROAD) flow/rdo_top/run_place.tcl)
	sed -n '/Final congestion report/,/^Total/p' $(TOP)/logs/3_place.log > $(TOP)/reports/3_place_congestion_table.rpt
$(TOP)/3_place.inputs: $(TOP)/3_1_place_gp.odb flow/rdo_top/run_place.tcl flow/common/scan.tcl $(rdo_top_FLOW) FORCE
	$(check_top_inputs)

$(TOP)/4_1_cts_tree.odb: $(TOP)/4_1_cts_tree.inputs
	$(call run_stage,rdo_top,4_1_cts_tree,CTS_STEP=tree $(OPENROAD) flow/rdo_top/run_cts.tcl)
$(TOP)/4_1_cts_tree.inputs: $(TOP)/3_place.odb flow/rdo_top/run_cts.tcl flow/rdo_top/clock.tcl $(rdo_top_FLOW) FORCE
	$(check_top_inputs)

$(TOP)/4_cts.odb: $(TOP)/4_cts.inputs
	$(call run_stage,rdo_top,4_cts,CTS_STEP=repair $(OPENROAD) flow/rdo_top/run_cts.tcl)
$(TOP)/4_cts.inputs: $(TOP)/4_1_cts_tree.odb flow/rdo_top/run_cts.tcl $(rdo_top_FLOW) FORCE
	$(check_top_inputs)

$(TOP)/5_1_grt.odb: $(TOP)/5_1_grt.inputs
	$(call run_stage,rdo_top,5_1_grt,$(OPENROAD) flow/rdo_top/run_route.tcl)
$(TOP)/5_1_grt.inputs: $(TOP)/4_cts.odb flow/rdo_top/run_route.tcl $(rdo_top_FLOW) FORCE
	$(check_top_inputs)

$(TOP)/5_route.odb: $(TOP)/5_route.inputs
	$(call run_stage,rdo_top,5_route,OPENROAD="$(OPENROAD)" flow/rdo_top/detail_route.sh)
$(TOP)/5_route.inputs: $(TOP)/5_1_grt.odb flow/rdo_top/run_detail_route.tcl flow/rdo_top/detail_route.sh \
    $(rdo_top_FLOW) FORCE
	$(check_top_inputs)

# The GDS needs the channel's own; without it the stage stops after the
# database, DEF and reports.
$(TOP)/5_route.spef: $(TOP)/5_extract.inputs
	$(call run_stage,rdo_top,5_extract,EXTRACT_STAGE=5_route $(OPENROAD) flow/stages/extract.tcl)
$(TOP)/5_extract.inputs: $(TOP)/5_route.odb flow/stages/extract.tcl $(COMMON_TCL) flow/rdo_top/setup.tcl \
    $(call kit_files,$(rdo_top_MACROS)) FORCE
	$(call check_inputs,openroad)

$(TOP)/6_final.odb: $(TOP)/6_final.inputs
	$(call run_stage,rdo_top,6_final,$(OPENROAD) flow/rdo_top/run_finish.tcl)
$(TOP)/6_final.inputs: $(TOP)/5_route.odb $(TOP)/5_route.spef flow/rdo_top/run_finish.tcl flow/common/spef.tcl flow/rdo_top/eco.tcl \
    $(rdo_top_FLOW) FORCE
	$(check_top_inputs)

# STREAM OUT
# KLayout reads the LEFs named in its technology file, so a copy names them by
# absolute path. The SRAM layouts hold empty bit-cell placeholders, which are
# allowed.
IHP_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
rdo_top_LEFS := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(abspath $(PARTITION_DIR)/rdo_channel.lef)
rdo_top_GDS := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds $(abspath $(PARTITION_DIR)/6_final.gds)

$(TOP)/6_final.gds: $(TOP)/gds.inputs
	sed -e 's,<lef-files>.*</lef-files>,$(foreach file,$(rdo_top_LEFS),<lef-files>$(file)</lef-files>),' \
	  -e 's,<map-file>sg13g2.map,<map-file>$(IHP_PLATFORM)/sg13g2.map,' $(IHP_PLATFORM)/sg13g2.lyt > $(TOP)/klayout.lyt
	$(call run_stage,rdo_top,gds,GDS_ALLOW_EMPTY="RM_IHPSG13_1P_BITKIT_.*" klayout -zz -rd design_name=rdo_top -rd in_def=$(TOP)/6_final.def \
	  -rd in_files="$(rdo_top_GDS)" -rd seal_file="" -rd layer_map="" -rd tech_file=$(TOP)/klayout.lyt \
	  -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py)
$(TOP)/gds.inputs: $(TOP)/6_final.odb $(wildcard $(PARTITION_DIR)/6_final.gds) $(filter-out $(abspath $(PARTITION_DIR))/%,$(rdo_top_GDS) $(rdo_top_LEFS)) \
    $(IHP_PLATFORM)/sg13g2.lyt $(IHP_PLATFORM)/sg13g2.map $(FLOW_HOME)/util/def2stream.py FORCE
	$(call check_inputs,klayout,$(PARTITION_DIR)/6_final.gds $(PARTITION_DIR)/rdo_channel.lef)

.NOTINTERMEDIATE: $(TOP)/picture_%.inputs
$(TOP)/%.png: $(TOP)/picture_%.inputs
	$(call run_stage,rdo_top,picture_$*,QT_QPA_PLATFORM=offscreen PICTURE_STAGE=$* $(OPENROAD) flow/stages/picture.tcl)
$(TOP)/picture_%.inputs: $(TOP)/%.odb flow/stages/picture.tcl $(COMMON_TCL) flow/rdo_top/setup.tcl FORCE
	$(call check_inputs,openroad)

.PHONY: rdo_top-synth rdo_top-floorplan rdo_top-gp rdo_top-place rdo_top-cts rdo_top-route rdo_top-final \
  rdo_top-gds clean-rdo_top
rdo_top-synth: $(TOP)/1_synth.v
rdo_top-floorplan: $(TOP)/2_floorplan.odb
rdo_top-gp: $(TOP)/3_1_place_gp.odb
rdo_top-place: $(TOP)/3_place.odb $(TOP)/3_place.png
rdo_top-cts: $(TOP)/4_cts.odb
rdo_top-route: $(TOP)/5_route.odb $(TOP)/5_route.png
rdo_top-final: $(TOP)/6_final.odb
rdo_top-gds: $(TOP)/6_final.gds $(TOP)/6_final.png

# As rdo_channel-redo-STAGE, with the channel's views also taken as they stand
rdo_top-redo-%:
	rm -f $(TOP)/$*.inputs
	$(MAKE) $(call redo_keep,$(TOP),$*) $(foreach file,$(rdo_top_VIEWS),-o $(file)) $(call redo_output,$(TOP),$*)

clean-rdo_top:
	rm -rf $(TOP)/*.odb $(TOP)/*.v $(TOP)/*.png $(TOP)/*.inputs $(TOP)/*.inputs.new $(TOP)/logs $(TOP)/reports

# FLOORPLAN AND SCAN RULES
# One line per rule; any failure, or a database that can't be read, fails the
# target. The starting utilization and the outline are read on the
# floorplan's database, every other rule on the placed one.
CHECK_FLOORPLAN = FLOORPLAN_DB=$(1) FLOORPLAN_RULES=flow/$(2)/floorplan_rules.tcl FLOORPLAN_STAGE=$(3) \
  $(OPENROAD) scripts/check_floorplan.tcl

.PHONY: check-floorplan-channel check-floorplan-top check-floorplan-bad
check-floorplan-channel: $(CHANNEL)/2_floorplan.odb $(CHANNEL)/3_1_place_gp.odb
	status=0; \
	$(call CHECK_FLOORPLAN,$(CHANNEL)/2_floorplan.odb,rdo_channel,start) || status=1; \
	$(call CHECK_FLOORPLAN,$(CHANNEL)/3_1_place_gp.odb,rdo_channel,placed) || status=1; \
	exit $$status

check-floorplan-top: $(TOP)/2_floorplan.odb $(TOP)/3_place.odb
	status=0; \
	$(call CHECK_FLOORPLAN,$(TOP)/2_floorplan.odb,rdo_top,start) || status=1; \
	$(call CHECK_FLOORPLAN,$(TOP)/3_place.odb,rdo_top,placed) || status=1; \
	exit $$status

# The top's outline rules in CI, on its floorplan built from timing views of
# the placed channel, since the routed channel takes an hour.
.PHONY: check-floorplan-top-start
check-floorplan-top-start:
	$(MAKE) CHANNEL_VIEW_STAGE=3_place $(TOP)/2_floorplan.odb
	$(call CHECK_FLOORPLAN,$(TOP)/2_floorplan.odb,rdo_top,start)

check-floorplan-bad: $(CHANNEL)/3_1_place_gp.odb $(CHANNEL)/1_synth.v
	tests/check_floorplan_bad.sh $^
