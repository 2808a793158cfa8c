NUM_THREADS ?= 4
export NUM_THREADS
export TMPDIR := /tmp

OPENROAD := stdbuf -oL openroad -no_init -no_splash -threads $(NUM_THREADS) -exit
YOSYS := yosys -c
PYTHON ?= python3

.PHONY: all ci ci-flow clean-rdo_channel
.DELETE_ON_ERROR:

all: rdo_channel-final rdo_top-gds

# STAGE RUNNER
# $(call run_stage,block,stage,command) logs to build/BLOCK/logs and keeps the
# stage's wall time in build/BLOCK/reports/runtime.txt.
define run_stage
	@mkdir -p build/$(1)/logs build/$(1)/reports
	@echo "$(1): $(2)"
	@start=$$(date +%s); \
	BLOCK=$(1) $(3) > build/$(1)/logs/$(2).log 2>&1; status=$$?; \
	touch build/$(1)/reports/runtime.txt; \
	sed -i '/^$(2) /d' build/$(1)/reports/runtime.txt; \
	echo "$(2) $$(( $$(date +%s) - start )) s" >> build/$(1)/reports/runtime.txt; \
	if [ $$status -ne 0 ]; then tail -n 40 build/$(1)/logs/$(2).log; echo "$(1): $(2) failed"; fi; \
	exit $$status
	@mv build/$(1)/$(2).inputs.new build/$(1)/$(2).inputs
endef

# STAGE RECORDS
# Each stage keeps build/BLOCK/STAGE.inputs, the sha256 of every input file
# and setting of its last good run, and its output depends on that record
# alone. The record's own rule runs on every make, in dry runs too: it deletes
# a record that no longer matches the inputs, so that the stage is redone, and
# dates a matching one 1970, so that dates never redo it.
STAGE_HASH ?= $(PYTHON) scripts/stage_hash.py
ADOPT_RECORDS ?=
.PHONY: FORCE

# Asked once per make, by the first stage that needs the version.
openroad_version = $(eval openroad_version := $$(shell openroad -version 2>&1))$(openroad_version)
yosys_version = $(eval yosys_version := $$(shell yosys -V 2>&1))$(yosys_version)
klayout_version = $(eval klayout_version := $$(shell klayout -v 2>&1))$(klayout_version)

# $(call check_inputs,tool,files) is the recipe of a record. The files are
# hashed with the prerequisites but are not made, for views that may appear
# only during the run. A missing input stops the check, except in a dry run,
# where an earlier stage would have made it.
dry_run = $(findstring n,$(firstword -$(MAKEFLAGS)))
check_inputs = +@$(STAGE_HASH) $@ $(filter-out FORCE,$^) $(2) --setting "NUM_THREADS=$(NUM_THREADS)" \
  --setting "$(1)=$($(1)_version)" $(if $(ADOPT_RECORDS),--adopt) $(if $(dry_run),--dry-run)

# RTL of a level, from its design file once that exists.
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json 2>/dev/null)

COMMON_TCL := flow/common/platform.tcl flow/common/stage.tcl flow/common/outline.tcl

# Kit files read by every stage of a level, for its list of SRAMs
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
kit_files = $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(foreach corner,slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C,$(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_$(corner).lib) \
  $(foreach macro,$(1),$(KIT_REF)/sg13g2_sram/lef/$(macro).lef \
    $(foreach corner,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C,$(KIT_REF)/sg13g2_sram/lib/$(macro)_$(corner).lib)) \
  $(KIT_PLATFORM)/rcx_patterns.rules

# CHANNEL PARTITION
CHANNEL := build/rdo_channel
rdo_channel_RTL ?= $(or $(call design_files,rdo_channel),$(wildcard rtl/*.sv))
rdo_channel_SDC := constraints/rdo_channel.func.sdc constraints/rdo_channel.shift.sdc
rdo_channel_MACROS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
rdo_channel_FLOW := $(COMMON_TCL) flow/rdo_channel/setup.tcl $(rdo_channel_SDC) $(call kit_files,$(rdo_channel_MACROS))

$(CHANNEL)/1_synth.v: $(CHANNEL)/1_synth.inputs
	$(call run_stage,rdo_channel,1_synth,RTL_FILES="$(rdo_channel_RTL)" $(YOSYS) flow/stages/synth.tcl)
$(CHANNEL)/1_synth.inputs: $(rdo_channel_RTL) flow/stages/synth.tcl flow/rdo_channel/setup.tcl flow/common/platform.tcl \
    $(call kit_files,$(rdo_channel_MACROS)) FORCE
	$(call check_inputs,yosys)

$(CHANNEL)/2_floorplan.odb: $(CHANNEL)/2_floorplan.inputs
	$(call run_stage,rdo_channel,2_floorplan,$(OPENROAD) flow/stages/floorplan.tcl)
$(CHANNEL)/2_floorplan.inputs: $(CHANNEL)/1_synth.v flow/stages/floorplan.tcl flow/rdo_channel/floorplan.tcl \
    flow/common/scan.tcl $(rdo_channel_FLOW) FORCE
	$(call check_inputs,openroad)

$(CHANNEL)/3_1_place_gp.odb: $(CHANNEL)/3_1_place_gp.inputs
	$(call run_stage,rdo_channel,3_1_place_gp,PLACE_STEP=global $(OPENROAD) flow/stages/place.tcl)
$(CHANNEL)/3_1_place_gp.inputs: $(CHANNEL)/2_floorplan.odb flow/stages/place.tcl flow/common/scan.tcl $(rdo_channel_FLOW) FORCE
	$(call check_inputs,openroad)

$(CHANNEL)/3_place.odb: $(CHANNEL)/3_place.inputs
	$(call run_stage,rdo_channel,3_place,PLACE_STEP=detail $(OPENROAD) flow/stages/place.tcl)
$(CHANNEL)/3_place.inputs: $(CHANNEL)/3_1_place_gp.odb flow/stages/place.tcl flow/common/scan.tcl $(rdo_channel_FLOW) FORCE
	$(call check_inputs,openroad)

$(CHANNEL)/4_1_cts.odb: $(CHANNEL)/4_1_cts.inputs
	$(call run_stage,rdo_channel,4_1_cts,CTS_STEP=tree $(OPENROAD) flow/stages/cts.tcl)
$(CHANNEL)/4_1_cts.inputs: $(CHANNEL)/3_place.odb flow/stages/cts.tcl flow/rdo_channel/clock.tcl $(rdo_channel_FLOW) FORCE
	$(call check_inputs,openroad)

$(CHANNEL)/4_cts.odb: $(CHANNEL)/4_cts.inputs
	$(call run_stage,rdo_channel,4_cts,CTS_STEP=repair $(OPENROAD) flow/stages/cts.tcl)
$(CHANNEL)/4_cts.inputs: $(CHANNEL)/4_1_cts.odb flow/stages/cts.tcl $(rdo_channel_FLOW) FORCE
	$(call check_inputs,openroad)

$(CHANNEL)/5_1_grt.odb: $(CHANNEL)/5_1_grt.inputs
	$(call run_stage,rdo_channel,5_1_grt,ROUTE_STEP=global $(OPENROAD) flow/stages/route.tcl)
$(CHANNEL)/5_1_grt.inputs: $(CHANNEL)/4_cts.odb flow/stages/route.tcl $(rdo_channel_FLOW) FORCE
	$(call check_inputs,openroad)

$(CHANNEL)/5_route.odb: $(CHANNEL)/5_route.inputs
	$(call run_stage,rdo_channel,5_route,ROUTE_STEP=detail $(OPENROAD) flow/stages/route.tcl)
$(CHANNEL)/5_route.inputs: $(CHANNEL)/5_1_grt.odb flow/stages/route.tcl $(rdo_channel_FLOW) FORCE
	$(call check_inputs,openroad)

$(CHANNEL)/5_route.spef: $(CHANNEL)/5_extract.inputs
	$(call run_stage,rdo_channel,5_extract,EXTRACT_STAGE=5_route $(OPENROAD) flow/stages/extract.tcl)
$(CHANNEL)/5_extract.inputs: $(CHANNEL)/5_route.odb flow/stages/extract.tcl $(rdo_channel_FLOW) FORCE
	$(call check_inputs,openroad)

# Three ECO rounds, each on the routed database and its extraction. Each
# round's extraction, written with its database, feeds the next. The first
# round repairs electrical limits, setup and hold; the other two only size
# cells and add hold buffers, since a full round on the scaled loads made
# setup worse twice (channel-eco-1 and the first round of channel-route-8).
$(CHANNEL)/6_eco1.odb: $(CHANNEL)/6_eco1.inputs
	$(call run_stage,rdo_channel,6_eco1,FINISH_TO=6_eco1 $(OPENROAD) flow/stages/finish.tcl)
$(CHANNEL)/6_eco1.inputs: $(CHANNEL)/5_route.odb $(CHANNEL)/5_route.spef flow/stages/finish.tcl flow/common/spef.tcl flow/rdo_channel/eco.tcl \
    flow/rdo_channel/useful_skew.tcl $(rdo_channel_FLOW) FORCE
	$(call check_inputs,openroad)

$(CHANNEL)/6_eco2.odb: $(CHANNEL)/6_eco2.inputs
	$(call run_stage,rdo_channel,6_eco2,FINISH_FROM=6_eco1 FINISH_TO=6_eco2 ECO_SCOPE=sizing $(OPENROAD) flow/stages/finish.tcl)
$(CHANNEL)/6_eco2.inputs: $(CHANNEL)/6_eco1.odb flow/stages/finish.tcl flow/common/spef.tcl flow/rdo_channel/eco.tcl \
    flow/rdo_channel/useful_skew.tcl $(rdo_channel_FLOW) FORCE
	$(call check_inputs,openroad,$(CHANNEL)/6_eco1.spef)

$(CHANNEL)/6_eco3.odb: $(CHANNEL)/6_eco3.inputs
	$(call run_stage,rdo_channel,6_eco3,FINISH_FROM=6_eco2 FINISH_TO=6_eco3 ECO_SCOPE=sizing $(OPENROAD) flow/stages/finish.tcl)
$(CHANNEL)/6_eco3.inputs: $(CHANNEL)/6_eco2.odb flow/stages/finish.tcl flow/common/spef.tcl flow/rdo_channel/eco.tcl \
    flow/rdo_channel/useful_skew.tcl $(rdo_channel_FLOW) FORCE
	$(call check_inputs,openroad,$(CHANNEL)/6_eco2.spef)

# FIX
# The sizing rounds repair no electrical limit, and one left three long nets
# behind o21ai_1 cells and five single-strength flops over their slew or
# capacitance limit (channel-route-15). A last scripted stage sizes such
# drivers up or buffers their nets, reroutes what it touched, and fails if a
# driver is still over its limit.
$(CHANNEL)/6_final.odb: $(CHANNEL)/6_final.inputs
	$(call run_stage,rdo_channel,6_final,FIX_FROM=6_eco3 $(OPENROAD) flow/rdo_channel/fix.tcl)
$(CHANNEL)/6_final.inputs: $(CHANNEL)/6_eco3.odb flow/rdo_channel/fix.tcl flow/common/spef.tcl $(rdo_channel_FLOW) FORCE
	$(call check_inputs,openroad,$(CHANNEL)/6_eco3.spef)

# GDS
# Streamed by KLayout from the DEF, with the kit's cell and SRAM layouts. The
# SRAM layouts hold empty bit-cell placeholders, which are allowed. The DEF is
# written with the final database, which stands for it among the inputs.
rdo_channel_GDS_IN := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(foreach macro,$(rdo_channel_MACROS),$(KIT_REF)/sg13g2_sram/gds/$(macro).gds)
rdo_channel_LEF_IN := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(rdo_channel_MACROS),$(KIT_REF)/sg13g2_sram/lef/$(macro).lef)

$(CHANNEL)/6_final.gds: $(CHANNEL)/6_gds.inputs
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_PLATFORM)/sg13g2.lyt \
	  --output $(CHANNEL)/klayout.lyt --lef-files $(rdo_channel_LEF_IN) --reference-dir $(CHANNEL) \
	  --map-files $(KIT_PLATFORM)/sg13g2.map
	$(call run_stage,rdo_channel,6_gds,GDS_ALLOW_EMPTY="RM_IHPSG13_1P_BITKIT_.*" klayout -zz -rd design_name=rdo_channel -rd in_def=$(CHANNEL)/6_final.def \
	  -rd in_files="$(rdo_channel_GDS_IN)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(CHANNEL)/klayout.lyt \
	  -rd layer_map=$(KIT_PLATFORM)/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py)
$(CHANNEL)/6_gds.inputs: $(CHANNEL)/6_final.odb $(rdo_channel_GDS_IN) $(rdo_channel_LEF_IN) $(KIT_PLATFORM)/sg13g2.lyt \
    $(KIT_PLATFORM)/sg13g2.map $(FLOW_HOME)/util/def2stream.py $(FLOW_HOME)/util/generate_klayout_tech.py FORCE
	$(call check_inputs,klayout)

# Timing views, one corner to a session, of the routed channel. The top can
# start early on views of the placed one (CHANNEL_VIEW_STAGE=3_place).
CHANNEL_VIEW_STAGE ?= 6_final
channel_view_stage = $(CHANNEL_VIEW_STAGE)
$(CHANNEL)/rdo_channel_%.lib: $(CHANNEL)/view_%.inputs
	$(call run_stage,rdo_channel,view_$*,VIEW_CORNER=$* VIEW_STAGE=$(channel_view_stage) $(OPENROAD) flow/stages/views.tcl)
$(CHANNEL)/view_%.inputs: $(CHANNEL)/$(channel_view_stage).odb flow/stages/views.tcl flow/common/spef.tcl $(rdo_channel_FLOW) FORCE
	$(call check_inputs,openroad)

# Records made by pattern rules must outlive the run, and make keeps them only
# when named by their own pattern.
.NOTINTERMEDIATE: $(CHANNEL)/view_%.inputs $(CHANNEL)/picture_%.inputs

$(CHANNEL)/%.png: $(CHANNEL)/picture_%.inputs
	$(call run_stage,rdo_channel,picture_$*,QT_QPA_PLATFORM=offscreen PICTURE_STAGE=$* $(OPENROAD) flow/stages/picture.tcl)
$(CHANNEL)/picture_%.inputs: $(CHANNEL)/%.odb flow/stages/picture.tcl $(rdo_channel_FLOW) FORCE
	$(call check_inputs,openroad)

.PHONY: rdo_channel-synth rdo_channel-floorplan rdo_channel-gp rdo_channel-place rdo_channel-views \
  rdo_channel-cts rdo_channel-grt rdo_channel-route rdo_channel-final
rdo_channel-synth: $(CHANNEL)/1_synth.v
rdo_channel-floorplan: $(CHANNEL)/2_floorplan.odb
rdo_channel-gp: $(CHANNEL)/3_1_place_gp.odb
rdo_channel-place: $(CHANNEL)/3_place.odb $(CHANNEL)/3_place.png
rdo_channel-views: $(CHANNEL)/rdo_channel_slow.lib $(CHANNEL)/rdo_channel_fast.lib $(CHANNEL)/rdo_channel_typ.lib
rdo_channel-cts: $(CHANNEL)/4_cts.odb
rdo_channel-grt: $(CHANNEL)/5_1_grt.odb
rdo_channel-route: $(CHANNEL)/5_route.odb
rdo_channel-final: $(CHANNEL)/6_final.odb $(CHANNEL)/6_final.gds $(CHANNEL)/6_final.png rdo_channel-views

# Restart at one stage from the databases that are already there, whatever
# the records of the other stages say, for example make rdo_channel-redo-3_place.
# The stage's own record is dropped, and make takes every other output as
# it stands (-o).
redo_output = $(1)/$(2).$(if $(filter 1_synth,$(2)),v,odb)
redo_keep = $(foreach file,$(filter-out $(call redo_output,$(1),$(2)),$(wildcard $(1)/*.odb $(1)/*.v $(1)/*.spef $(1)/*.lib)),-o $(file))
rdo_channel-redo-%:
	rm -f $(CHANNEL)/$*.inputs
	$(MAKE) $(call redo_keep,$(CHANNEL),$*) $(call redo_output,$(CHANNEL),$*)

clean-rdo_channel:
	rm -rf $(CHANNEL)

# SIGN-OFF
# Both levels from the committed sources to GDS, the routed channel's ECO
# included, then the sign-off command on each level and the project's own
# checks on the final databases. It takes hours and runs outside CI. Every
# part runs, and the target fails if any of them fails. The top's sign-off
# reads the channel's report, so it follows the channel's; with make -j2 the
# channel is signed off while the top is built. Each part leaves its exit
# status in build/signoff/LEVEL.status. SIGNOFF_ARGS passes options such as
# --release or --record to both runs.
SIGNOFF_ARGS ?=
.PHONY: signoff signoff-rdo_channel signoff-rdo_top
signoff: signoff-rdo_channel signoff-rdo_top
	status=0; \
	$(MAKE) -k own-checks || status=1; \
	for level in rdo_channel rdo_top; do \
	  [ "$$(cat build/signoff/$$level.status 2>/dev/null)" = 0 ] || status=1; \
	done; \
	echo "make signoff: $$( [ $$status -eq 0 ] && echo pass || echo fail)"; \
	exit $$status

signoff-rdo_channel: rdo_channel-final
	@mkdir -p build/signoff
	signoff run signoff/rdo_channel.toml --out build/signoff/rdo_channel $(SIGNOFF_ARGS); echo $$? > build/signoff/rdo_channel.status

signoff-rdo_top: rdo_top-gds signoff-rdo_channel
	@mkdir -p build/signoff
	signoff run signoff/rdo_top.toml --out build/signoff/rdo_top $(SIGNOFF_ARGS); echo $$? > build/signoff/rdo_top.status

# CI
# The channel through global placement. Each stage stops on an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro or an
# unconnected supply pin.
ci-flow: $(CHANNEL)/3_1_place_gp.odb

ci:
	scripts/ci.sh

# CONGESTION MAPS
# Global routing congestion at the two places of revision 2.0's outline that
# were judged before detailed routing: the channel's decision products and
# the top's spine foot. The layers and adjustments are those of each level's
# route stage. The top's area reaches 100 um beyond the spine on each side
# and 100 um above and below the band's top edge. The pictures and tables
# go to runs/.
CONGESTION_CHANNEL_AREA ?= 0 0 1863.84 778.68
CONGESTION_TOP_AREA ?= 1774 895 2144 1095
.PHONY: congestion-maps
congestion-maps: $(CHANNEL)/5_1_grt.odb build/rdo_top/5_1_grt.odb
	MAP_DB=$(CHANNEL)/5_1_grt.odb MAP_LAYERS=Metal2-Metal5 MAP_ADJUST="Metal2 0.65 Metal3 0.2 Metal4 0.15 Metal5 0.05" \
	  MAP_AREA="$(CONGESTION_CHANNEL_AREA)" MAP_OUT=runs/rdo_channel_congestion.png MAP_CSV=$(CHANNEL)/5_1_grt_congestion.csv \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(NUM_THREADS) -gui scripts/congestion_map.tcl \
	  > $(CHANNEL)/logs/congestion_map.log 2>&1 || { tail -n 20 $(CHANNEL)/logs/congestion_map.log; exit 1; }
	MAP_DB=build/rdo_top/5_1_grt.odb MAP_LAYERS=Metal2-TopMetal1 \
	  MAP_ADJUST="Metal2 0.55 Metal3 0.2 Metal4 0.05 Metal5 0.1 TopMetal1 0.15" \
	  MAP_AREA="$(CONGESTION_TOP_AREA)" MAP_OUT=runs/rdo_top_spine_congestion.png MAP_CSV=build/rdo_top/5_1_grt_congestion.csv \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(NUM_THREADS) -gui scripts/congestion_map.tcl \
	  > build/rdo_top/logs/congestion_map.log 2>&1 || { tail -n 20 build/rdo_top/logs/congestion_map.log; exit 1; }
	cat runs/rdo_channel_congestion.rpt runs/rdo_top_spine_congestion.rpt

# TOP
-include flow/rdo_top/rdo_top.mk

# PROJECT CHECKS ON THE LAYOUTS
include flow/checks.mk
include flow/handoff.mk

# FOUR-STATE RESET CHECK
# xcheck-one-tone runs a one-tone build (TONES = 1) through one shot and
# checks the result words; its elaboration refuses any index past a vector's
# bounds. xcheck-bad plants faults in both.
.PHONY: xcheck xcheck-one-tone xcheck-bad xcheck-netlist
xcheck:
	scripts/xcheck.sh rtl

xcheck-one-tone:
	scripts/xcheck.sh one-tone

xcheck-bad:
	tests/xcheck/xcheck_bad.sh

xcheck-netlist: build/rdo_top/1_synth.v build/rdo_channel/1_synth.v
	scripts/xcheck.sh netlist $^

# RESET RUNS WITH RANDOM SYNCHRONIZER LATENCY
.PHONY: bench-jitter bench-jitter-bad
bench-jitter:
	scripts/bench_jitter.sh

bench-jitter-bad:
	tests/jitter/reset_race_bad.sh

# CHANNEL CONFIGURATION PORT
.PHONY: bench-cfg bench-cfg-bad
bench-cfg:
	tests/cfg_order/cfg_order.sh good

bench-cfg-bad:
	tests/cfg_order/cfg_order.sh bad

# BOUNDARY TURN UNDER A WRITE STREAM
.PHONY: bench-turn bench-turn-bad
bench-turn:
	tests/boundary_turn/boundary_turn.sh good

bench-turn-bad:
	tests/boundary_turn/boundary_turn.sh bad

# CORE RESET RELEASE SKEW
.PHONY: bench-skew bench-skew-bad
bench-skew:
	tests/reset_skew/reset_skew.sh good

bench-skew-bad:
	tests/reset_skew/reset_skew.sh bad

# CHANNEL PORTS THROUGH A CORE RESET
.PHONY: bench-core-reset bench-core-reset-bad
bench-core-reset:
	tests/core_reset/core_reset.sh good

bench-core-reset-bad:
	tests/core_reset/core_reset.sh bad

# TABLE-WRITE HOLD OF THE LANE FIFO
.PHONY: bench-table-hold bench-table-hold-bad
bench-table-hold:
	tests/table_hold/table_hold.sh good

bench-table-hold-bad:
	tests/table_hold/table_hold.sh bad

# SRAM ENABLES THROUGH CORE RESETS
.PHONY: bench-sram-enables bench-sram-enables-bad
bench-sram-enables:
	tests/sram_enables/sram_enables.sh good

bench-sram-enables-bad:
	tests/sram_enables/sram_enables.sh bad

# ONE-TONE BUILD WITH ASSERTIONS
.PHONY: bench-one-tone bench-one-tone-bad
bench-one-tone:
	tests/one_tone/one_tone.sh good

bench-one-tone-bad:
	tests/one_tone/one_tone.sh bad

# QUEUED SHOTS THROUGH A LANE RESET
.PHONY: bench-reset-queued bench-reset-queued-bad
bench-reset-queued:
	tests/reset_queued/reset_queued.sh good

bench-reset-queued-bad:
	tests/reset_queued/reset_queued.sh bad

# QUEUED SHOTS THROUGH TWO LANE RESETS IN A ROW
.PHONY: bench-reset-twice bench-reset-twice-bad
bench-reset-twice:
	tests/reset_twice/reset_twice.sh good

bench-reset-twice-bad:
	tests/reset_twice/reset_twice.sh bad

# REGISTER WRITES ACROSS A WINDOW
.PHONY: bench-register-sweep bench-register-sweep-bad
bench-register-sweep:
	tests/register_sweep/register_sweep.sh good

bench-register-sweep-bad:
	tests/register_sweep/register_sweep.sh bad

# PROOFS ON SURVIVING MUTANTS
# Five survivors of the mutation runs are equivalent. The timebase copy's
# load is not, and the copy is also proved to match the top's count when the
# two reset synchronizers release on adjacent edges. The three boundary-order
# survivors are proved to store every boundary that a window reads as the
# original does, outside the cycles in which a write meets the window's end.
.PHONY: formal formal-bad
formal:
	tests/formal/tail_valid_reset/prove.sh good
	tests/formal/timebase_load/prove.sh original
	tests/formal/timebase_load/prove.sh good
	tests/formal/early_clear/prove.sh good
	tests/formal/projection_tone_reset/prove.sh good
	tests/formal/result_bank_read/prove.sh good
	tests/formal/boundary_order/prove.sh good

# Each planted fault must end in a failed proof, not in a tool or set-up error.
proof_fails = out=$$($(1) 2>&1); echo "$$out"; for proof in $(2); do echo "$$out" | grep -q "^$$proof: DONE (FAIL" || exit 1; done

formal-bad:
	$(call proof_fails,tests/formal/tail_valid_reset/prove.sh bad,tail_valid_reset.bad decision_reads.bad)
	$(call proof_fails,tests/formal/timebase_load/prove.sh bad,timebase_load.bad)
	$(call proof_fails,tests/formal/timebase_load/prove.sh skew,timebase_load.skew)
	$(call proof_fails,tests/formal/early_clear/prove.sh bad,early_clear.bad tail_reads.bad)
	$(call proof_fails,tests/formal/projection_tone_reset/prove.sh bad,projection_tone_reset.bad)
	$(call proof_fails,tests/formal/result_bank_read/prove.sh bad,result_bank_read.bad)
	$(call proof_fails,tests/formal/boundary_order/prove.sh bad,boundary_timing.turn_fixed boundary_operands.no_drop)

# LANE FIFO NEVER FULL
# The lane FIFO's full flag never rises while the lane clock is no faster
# than clk_core, so the surviving mutant that writes entry 3 while full is
# never seen. Each planted fault must end in a failed proof. The proof takes
# about 11 minutes, so it runs outside CI.
.PHONY: formal-fifo-never-full formal-fifo-never-full-bad
formal-fifo-never-full:
	tests/formal/lane_fifo_full/prove.sh good

formal-fifo-never-full-bad:
	$(call proof_fails,tests/formal/lane_fifo_full/prove.sh bad,lane_fifo_full.bad)
	$(call proof_fails,tests/formal/lane_fifo_full/prove.sh overrun,lane_fifo_full.overrun)
