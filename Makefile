# Niaouli-RXA implementation flow

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
THREADS := 8
# A level may pin its own count, so that both levels' routers fit the machine side by side
rxa_engine_THREADS := 10
threads = $(or $($(1)_THREADS),$(THREADS))
BUILD := build/flow
SHELL := /bin/bash

ENGINE_RTL ?= $(shell tclsh flow/scripts/rtl_files.tcl rxa_engine rtl)
TOP_RTL ?= $(shell tclsh flow/scripts/rtl_files.tcl rxa_top rtl)

# Yosys would map every flop to DFFHQx4, which has no scan twin. The platform sets this list itself,
# so it has to be given on ORFS's command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

RAM64_LEF := $(PLATFORM_DIR)/lef/fakeram_256x64.lef
RAM64_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
RAM32_LEF := $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
RAM32_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

ENGINE_ABSTRACT := $(BUILD)/rxa_engine/abstract
# The top is laid out on the engine's views from its global route, so that it can start while the engine
# routes; sign-off and the hand-off read the routed engine's views
TOP_ENGINE_VIEWS := $(BUILD)/rxa_engine/abstract_grt

# Level settings
rxa_engine_RTL := $(ENGINE_RTL)
rxa_engine_SDC := constraints/rxa_engine_func.sdc constraints/rxa_electrical.sdc
rxa_engine_MACRO_LEFS := $(RAM64_LEF)
rxa_engine_MACRO_LIBS := $(RAM64_LIB)
rxa_engine_DENSITY := 0.65
rxa_engine_CHAINS := clk {0 1 2 3}
rxa_engine_TOP_LAYER := M6

rxa_top_RTL := $(TOP_RTL)
rxa_top_SDC := constraints/rxa_top_func.sdc constraints/rxa_electrical.sdc constraints/rxa_top_crossings.sdc
rxa_top_MACRO_LEFS := $(RAM64_LEF) $(RAM32_LEF) $(TOP_ENGINE_VIEWS)/rxa_engine.lef
rxa_top_MACRO_LIBS := $(RAM64_LIB) $(RAM32_LIB) $(TOP_ENGINE_VIEWS)/rxa_engine_slow.lib
rxa_top_DENSITY := 0.45
rxa_top_CHAINS := clk {16 17 18 19} pclk {20}
rxa_top_TOP_LAYER := M7

LOAD := flow/scripts/load.tcl

.PHONY: all synth engine top FORCE
all: engine-place top-place
synth: engine-synth top-synth
engine: engine-place engine-abstract
top: top-place

# A stage reruns when the content of its inputs changes, not their dates. Its stamp holds a hash of its
# scripts, constraints, settings and the previous stage's stamp, and is rewritten only when that hash
# changes. Each stage reads the previous stage's database, which is rewritten only when that stage reruns.
# $(call stamp,LEVEL,STAGE,FILES,TEXT)
define stamp
$(BUILD)/$(1)/stamps/$(2).hash: FORCE $(3)
	@mkdir -p $$(@D)
	@{ sha256sum $(3) | cut -d' ' -f1; echo '$(4)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1) $(2): inputs changed"; fi
endef

# OpenROAD stage: $(call stage,LEVEL,STAGE,PREVIOUS,SCRIPT,INPUT,OUTPUT,EXTRA FILES)
define stage
$(call stamp,$(1),$(2),$(4) $(LOAD) $($(1)_SDC) $(7) $(BUILD)/$(1)/stamps/$(3).hash $(filter-out $(BUILD)/%,$($(1)_MACRO_LEFS) $($(1)_MACRO_LIBS)),$($(1)_DENSITY) $($(1)_CHAINS) $($(1)_TOP_LAYER) $(DONT_USE) $(call threads,$(1))$(if $($(1)_$(2)_ENV), $($(1)_$(2)_ENV)))

$(BUILD)/$(1)/$(6): $(BUILD)/$(1)/stamps/$(2).hash $(BUILD)/$(1)/$(5)
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@echo "$(1) $(2)"
	@env FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(CURDIR)/flow THREADS=$(call threads,$(1)) DESIGN=$(1) \
	  SDC=$(CURDIR)/constraints/$(1)_func.sdc MACRO_LEFS="$($(1)_MACRO_LEFS)" MACRO_LIBS="$($(1)_MACRO_LIBS)" \
	  STAGE_IN=$(BUILD)/$(1)/$(5) STAGE_OUT=$$@.tmp REPORTS=$(BUILD)/$(1)/reports \
	  PLACE_DENSITY=$($(1)_DENSITY) SCAN_CHAINS="$($(1)_CHAINS)" LIB_CORNER=SS TOP_LAYER=$($(1)_TOP_LAYER) DONT_USE="$(DONT_USE)" \
	  $($(2)_ENV) $($(1)_$(2)_ENV) openroad -no_init -exit $(4) > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
	@mv $$@.tmp $$@
endef

# Synthesis in ORFS: $(call synthesis,LEVEL)
define synthesis
$(call stamp,$(1),synth,$($(1)_RTL) flow/$(1)/config.mk,$($(1)_RTL) $(DONT_USE))

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/stamps/synth.hash
	@echo "$(1) synth"
	@rm -rf $(BUILD)/$(1)/orfs
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	  WORK_HOME=$(CURDIR)/$(BUILD)/$(1)/orfs NUM_CORES=$(THREADS) \
	  VERILOG_FILES="$(addprefix $(CURDIR)/,$($(1)_RTL))" DONT_USE_CELLS="$(DONT_USE)" \
	  $(CURDIR)/$(BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v > $(BUILD)/$(1)/logs/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/synth.log; exit 1; }
	@cp $(BUILD)/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt $(BUILD)/$(1)/reports/synth_stat.txt
	@grep -m1 -B1 "cells$$$$" $(BUILD)/$(1)/reports/synth_stat.txt | tail -1
	@cp $(BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v $$@
endef

# Stages of both levels
$(foreach level,rxa_engine rxa_top,$(eval $(call synthesis,$(level))))

$(eval $(call stage,rxa_engine,floorplan,synth,flow/rxa_engine/floorplan.tcl,1_synth.v,2_1_floorplan.odb,flow/scripts/scan_swap.tcl))
$(eval $(call stage,rxa_engine,macros,floorplan,flow/rxa_engine/macros.tcl,2_1_floorplan.odb,2_2_macros.odb))
$(eval $(call stage,rxa_engine,pins,macros,flow/rxa_engine/pins.tcl,2_2_macros.odb,2_3_pins.odb))
$(eval $(call stage,rxa_engine,pdn,pins,flow/rxa_engine/pdn.tcl,2_3_pins.odb,2_4_pdn.odb))
$(eval $(call stage,rxa_engine,gpl,pdn,flow/scripts/global_place.tcl,2_4_pdn.odb,3_1_gpl.odb,flow/scripts/scan_stitch.tcl))
$(eval $(call stage,rxa_engine,place,gpl,flow/scripts/detail_place.tcl,3_1_gpl.odb,3_2_place.odb))
$(eval $(call stage,rxa_engine,report,place,flow/scripts/report_place.tcl,3_2_place.odb,reports/place.done))

$(eval $(call stage,rxa_top,floorplan,synth,flow/rxa_top/floorplan.tcl,1_synth.v,2_1_floorplan.odb,flow/scripts/scan_swap.tcl $(TOP_ENGINE_VIEWS)/rxa_engine.lef))
$(eval $(call stage,rxa_top,macros,floorplan,flow/rxa_top/macros.tcl,2_1_floorplan.odb,2_2_macros.odb))
$(eval $(call stage,rxa_top,pins,macros,flow/rxa_top/pins.tcl,2_2_macros.odb,2_3_pins.odb))
$(eval $(call stage,rxa_top,pdn,pins,flow/rxa_top/pdn.tcl,2_3_pins.odb,2_4_pdn.odb,flow/rxa_top/bumps.map))
$(eval $(call stage,rxa_top,gpl,pdn,flow/scripts/global_place.tcl,2_4_pdn.odb,3_1_gpl.odb,flow/scripts/scan_stitch.tcl $(TOP_ENGINE_VIEWS)/rxa_engine_slow.lib))
$(eval $(call stage,rxa_top,place,gpl,flow/rxa_top/place.tcl,3_1_gpl.odb,3_2_place.odb))
$(eval $(call stage,rxa_top,report,place,flow/scripts/report_place.tcl,3_2_place.odb,reports/place.done))

# Stages after placement, on both levels. The clock tree stage reads the SDC again once the tree is built,
# and every later stage loads it that way.
AFTER_PLACE := flow/scripts/load_corners.tcl flow/scripts/report_stage.tcl flow/scripts/scan_reorder.tcl
grt_ENV := TREE_BUILT=1
route_ENV := TREE_BUILT=1
final_ENV := TREE_BUILT=1

# The stage before the final one, and its database
last_eco = $(if $($(1)_ECO_ROUTE),ecoroute,$(if $($(1)_ECO),eco,route))
last_eco_db = $(if $($(1)_ECO_ROUTE),5_4_ecoroute.odb,$(if $($(1)_ECO),5_3_eco.odb,5_2_route.odb))

define routing
$(call stage,$(1),cts,place,$($(1)_CTS),3_2_place.odb,4_cts.odb,$(AFTER_PLACE))
$(call stage,$(1),grt,cts,$($(1)_GRT),4_cts.odb,5_1_grt.odb,$(AFTER_PLACE))
$(call stage,$(1),route,grt,flow/scripts/detail_route.tcl,5_1_grt.odb,5_2_route.odb,$(AFTER_PLACE))
$(if $($(1)_ECO),$(call stage,$(1),eco,route,$($(1)_ECO),5_2_route.odb,5_3_eco.odb,$(AFTER_PLACE) $($(1)_SIGNOFF_VIEWS)))
$(if $($(1)_ECO_ROUTE),$(call stage,$(1),ecoroute,$(if $($(1)_ECO),eco,route),flow/scripts/eco.tcl,$(if $($(1)_ECO),5_3_eco.odb,5_2_route.odb),5_4_ecoroute.odb,$(AFTER_PLACE) flow/scripts/extract.tcl flow/scripts/eco_route.tcl flow/scripts/port_registers.tcl))
$(call stage,$(1),final,$(call last_eco,$(1)),flow/scripts/final.tcl,$(call last_eco_db,$(1)),6_final.odb,$(AFTER_PLACE) $($(1)_SIGNOFF_VIEWS))

# GDS streamed by KLayout from the DEF with the kit's layer map, each cell kept as an instance of the kit's
# layout. The SRAMs have no layout in the kit and stay empty. The technology file's LEF paths count from
# the DEF's folder.
$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/6_final.odb $($(1)_GDS)
	@echo "$(1) gds"
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(BUILD)/$(1)/klayout.lyt --reference-dir $(BUILD)/$(1) \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $($(1)_MACRO_LEFS)
	@env GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(1) -rd in_def=$(BUILD)/$(1)/6_final.def \
	  -rd in_files="$(CELL_GDS) $($(1)_GDS)" -rd seal_file= -rd out_file=$(BUILD)/$(1)/6_final.tmp.gds \
	  -rd tech_file=$(BUILD)/$(1)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/$(1)/logs/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/gds.log; exit 1; }
	@mv $(BUILD)/$(1)/6_final.tmp.gds $$@
endef

CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
rxa_engine_GDS :=
rxa_engine_CTS := flow/scripts/cts.tcl
rxa_top_CTS := flow/rxa_top/cts.tcl
# The top's tree stage copies a clock gate whose registers spread wider or taller than CLONE_SPAN um, one
# copy for each group of its registers, and never walks a port register up onto a clock net whose driver
# stands more than WALK_SPAN um from it (flow/rxa_top/cts.tcl). A clock gate that the tree builder hung
# on a leaf more than GATE_SPAN um away moves to the nearest leaf of the same tree. On route-9's placement
# that moved u_dispatch.g_cmd[1].u_gate.u_icg_clone1 from 207.2 to 38.3 um and one more gate, and global
# route went from SS -35.5 ps (6 endpoints) to +3.6 ps, hold unchanged (grt-11 against grt-11c).
rxa_top_cts_ENV := CLONE_SPAN=80 WALK_SPAN=80 GATE_SPAN=60
rxa_engine_GRT := flow/scripts/global_route.tcl
rxa_top_GRT := flow/rxa_top/global_route.tcl
# The top's registers that capture an engine output get a hold uncertainty of 30 ps in global route, in
# place of the clocks' 8 ps: route-9 lost 32 ps of hold on such a path between its global and detailed
# routes. On a trial top of the provisional engine views its first round added 226 more hold buffers
# (1,055 more cells in all) and left setup as it was; 477 of the 484 endpoints behind engine outputs then
# read 30 ps or more at FF (trials grtA, grtB). The registers that capture a stream input get 30 ps too:
# route-10 lost about 14 ps of hold on those paths and missed by 7.8 ps at FF (top-8). The engines' clock
# pins get 20 ps, for the paths into the engines, where the own flat check read FF hold at -8.5 ps on
# route-10. On grt-11c's tree these two added 321 hold buffers and left setup and hold as they were
# (SS +3.6 / +19.0 ps, FF +165.9 / +6.0 ps, trial grtH2).
rxa_top_grt_ENV := GRT_ENGINE_HOLD_MARGIN=30 GRT_INPUT_HOLD_MARGIN=30 GRT_INPUT_HOLD_PORTS=s_axis_ \
  GRT_ENGINE_INPUT_HOLD_MARGIN=20
# The router's passes are bounded (the last pass is counted from 0). Each of the first three passes
# reroutes everything and takes about 40 minutes at either level. The engine took 3 h 15 min over 64 passes
# to 4 violations, which the passes after the first few no longer changed. The engine's route-5 cleared
# all in 7 passes (0-6). The top's router gets 12 threads, more than the top's other stages, because its
# first pass alone took 66 minutes on 8; the count is pinned here, and changing it reruns only the route.
# The top's route-5 went from 224 to 108 violations in its fifth pass (12 minutes), so it got two more;
# route-10's last three passes took 4.7, 3.3 and 8.8 minutes and went from 208 to 81, still falling, so
# the top now has up to thirteen.
rxa_engine_route_ENV := ROUTE_PASSES=24
rxa_top_route_ENV := ROUTE_PASSES=12 THREADS=12
# The top's global route runs in CUGR, which routes over the engines on M7, and any overflow left is
# reported for the router to clear (flow/rxa_top/global_route.tcl)
# A level's last misses can be repaired on the routed database by a scripted ECO stage between the route
# and the final stage (rxa_LEVEL_ECO names its script). The engine's is the clock ECO: a port register
# whose clock arrives more than ECO_PORT_SKEW ps from the registers' mean gets a faster or slower flavour
# of its leaf driver, which changes no wire (flow/scripts/eco_clock.tcl).
rxa_engine_ECO := flow/scripts/eco_clock.tcl
rxa_engine_eco_ENV := ECO_PORT_SKEW=40
# The top's ECO swaps the threshold flavour of cells on paths that miss setup (faster) or hold (slower),
# of the capture clock's last eight buffers above a register that still misses hold (faster), and of the
# drivers of pins over the slew limit (faster), which changes no wire either (flow/scripts/eco_vt.tcl)
rxa_top_ECO := flow/scripts/eco_vt.tcl
# The flavour ECO and the final stage time the top on the routed engine's views, as sign-off does. The
# views from the engine's global route give its clock tree paths 15 to 29 ps more latency at SS than the
# routed engine's (9 to 21 ps at FF, clean-5), and a top judged on them would carry that error into its
# last repair and its report. A stage that reads them reruns when their content changes.
rxa_top_SIGNOFF_LIBS := $(RAM64_LIB) $(RAM32_LIB) $(ENGINE_ABSTRACT)/rxa_engine_slow.lib
rxa_top_SIGNOFF_VIEWS := $(ENGINE_ABSTRACT)/rxa_engine_slow.lib $(ENGINE_ABSTRACT)/rxa_engine_fast.lib
rxa_top_eco_ENV := ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=5 ECO_ROUNDS=10 ECO_TRIES=150 ECO_CLOCK_LEVELS=8 MACRO_LIBS="$(rxa_top_SIGNOFF_LIBS)"
rxa_top_final_ENV := MACRO_LIBS="$(rxa_top_SIGNOFF_LIBS)"
eco_ENV := TREE_BUILT=1 ROUTE_PASSES=4
# The routing ECO (flow/scripts/eco.tcl) can follow a level's ECO stage: port registers moved up their
# clock tree, slew and hold repair on the routed database's own extraction, and the router again on the
# nets that changed and on those that the route stage left in violation, in a session that the stage
# watches. It is not part of the flow: set rxa_top_ECO_ROUTE=1 on make's command line to run it at the top.
# On the engine of clean-6 (one slew buffer, 2 nets, 4 router threads) its router passed twice over the
# whole engine (1,176 and 1,136 violations) and, 2 h 15 min in, named a pin without an access point in its
# third pass, which sent it back to its first; it was stopped. Its trials on the top's route-6 repaired
# slew and hold, but the router stopped each time on a pin without an access point (DRT-1231), and no trial has yet written a database. On route-9 (ecoroute-5: slew repair
# with a 320 ps design limit for the engine inputs, hold margin 5 ps, no port register moves) the router
# named such pins at the start of its first pass and again at the start of its third, and each restart
# began again from its first pass, about 30 minutes on 12 threads.
rxa_top_ECO_ROUTE ?=
rxa_top_ecoroute_ENV := ECO_DESIGN_SLEW=320 ECO_HOLD_MARGIN=5 ECO_BUFFER_PERCENT=2 ECO_REROUTE_DRC=1 ROUTE_PASSES=6 THREADS=12
ecoroute_ENV := TREE_BUILT=1
rxa_top_GDS := $(BUILD)/rxa_engine/6_final.gds
$(foreach level,rxa_engine rxa_top,$(eval $(call routing,$(level))))

# Engine abstracts: LEF, and Liberty written one corner a session from an SDC without drivers. The top's
# layout reads the ones from the engine's global route, sign-off and the hand-off the routed engine's.
# $(call abstract,FOLDER,STAGE,DATABASE,STAMP,ENV)
define abstract
$(call stamp,rxa_engine,$(4),flow/scripts/abstract.tcl $(LOAD) $(rxa_engine_SDC) $(BUILD)/rxa_engine/stamps/$(2).hash,)
$(1)/rxa_engine.lef $(1)/rxa_engine_slow.lib $(1)/rxa_engine_fast.lib $(1)/rxa_engine_typical.lib &: \
    $(BUILD)/rxa_engine/stamps/$(4).hash $(BUILD)/rxa_engine/$(3)
	@mkdir -p $(1) $(BUILD)/rxa_engine/logs
	@echo "rxa_engine $(4)"
	@for corner in SS FF TT; do \
	  env FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(CURDIR)/flow THREADS=$(THREADS) DESIGN=rxa_engine \
	    SDC=$(CURDIR)/constraints/rxa_engine_func.sdc MACRO_LEFS="$(RAM64_LEF)" MACRO_LIBS="$(RAM64_LIB)" \
	    STAGE_IN=$(BUILD)/rxa_engine/$(3) $(5) ABSTRACT=$(1) LIB_CORNER=$$$$corner TOP_LAYER=M6 DONT_USE="$(DONT_USE)" \
	    openroad -no_init -exit flow/scripts/abstract.tcl > $(BUILD)/rxa_engine/logs/$(4)_$$$$corner.log 2>&1 \
	    || { tail -20 $(BUILD)/rxa_engine/logs/$(4)_$$$$corner.log; exit 1; }; \
	done
endef
$(eval $(call abstract,$(BUILD)/rxa_engine/abstract,final,6_final.odb,abstract,ROUTED=1))
$(eval $(call abstract,$(BUILD)/rxa_engine/abstract_grt,grt,5_1_grt.odb,abstract_grt,GLOBAL_ROUTED=1))

# Placement and layout pictures, drawn offscreen
$(BUILD)/%/reports/place.png: $(BUILD)/%/reports/place.done
	@env QT_QPA_PLATFORM=offscreen STAGE_IN=$(BUILD)/$*/3_2_place.odb REPORTS=$(BUILD)/$*/reports \
	  openroad -no_init -gui -exit flow/scripts/picture.tcl > $(BUILD)/$*/logs/picture.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/logs/picture.log; exit 1; }

$(BUILD)/%/reports/final.png: $(BUILD)/%/6_final.odb
	@env QT_QPA_PLATFORM=offscreen STAGE_IN=$(BUILD)/$*/6_final.odb REPORTS=$(BUILD)/$*/reports PICTURE=final \
	  openroad -no_init -gui -exit flow/scripts/picture.tcl > $(BUILD)/$*/logs/picture_final.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/logs/picture_final.log; exit 1; }

# Short names
engine-synth: $(BUILD)/rxa_engine/1_synth.v
engine-floorplan: $(BUILD)/rxa_engine/2_1_floorplan.odb
engine-macros: $(BUILD)/rxa_engine/2_2_macros.odb
engine-pins: $(BUILD)/rxa_engine/2_3_pins.odb
engine-pdn: $(BUILD)/rxa_engine/2_4_pdn.odb
engine-gpl: $(BUILD)/rxa_engine/3_1_gpl.odb
engine-place: $(BUILD)/rxa_engine/3_2_place.odb $(BUILD)/rxa_engine/reports/place.png
engine-cts: $(BUILD)/rxa_engine/4_cts.odb
engine-grt: $(BUILD)/rxa_engine/5_1_grt.odb
engine-route: $(BUILD)/rxa_engine/5_2_route.odb
engine-eco: $(BUILD)/rxa_engine/5_3_eco.odb
engine-final: $(BUILD)/rxa_engine/6_final.odb $(BUILD)/rxa_engine/6_final.gds $(BUILD)/rxa_engine/reports/final.png
engine-abstract: $(BUILD)/rxa_engine/abstract/rxa_engine.lef
engine-abstract-grt: $(BUILD)/rxa_engine/abstract_grt/rxa_engine.lef

top-synth: $(BUILD)/rxa_top/1_synth.v
top-floorplan: $(BUILD)/rxa_top/2_1_floorplan.odb
top-macros: $(BUILD)/rxa_top/2_2_macros.odb
top-pins: $(BUILD)/rxa_top/2_3_pins.odb
top-pdn: $(BUILD)/rxa_top/2_4_pdn.odb
top-gpl: $(BUILD)/rxa_top/3_1_gpl.odb
top-place: $(BUILD)/rxa_top/3_2_place.odb $(BUILD)/rxa_top/reports/place.png
top-cts: $(BUILD)/rxa_top/4_cts.odb
top-grt: $(BUILD)/rxa_top/5_1_grt.odb
top-route: $(BUILD)/rxa_top/5_2_route.odb
top-eco: $(BUILD)/rxa_top/5_3_eco.odb
top-ecoroute: $(BUILD)/rxa_top/5_4_ecoroute.odb
top-final: $(BUILD)/rxa_top/6_final.odb $(BUILD)/rxa_top/6_final.gds $(BUILD)/rxa_top/reports/final.png

# Top level bump map
flow/rxa_top/bumps.map: flow/rxa_top/bumps.tcl
	tclsh $< > $@

.PHONY: engine-synth engine-floorplan engine-macros engine-pins engine-pdn engine-gpl engine-place engine-abstract engine-abstract-grt
.PHONY: engine-cts engine-grt engine-route engine-eco engine-final
.PHONY: top-synth top-floorplan top-macros top-pins top-pdn top-gpl top-place top-cts top-grt top-route top-eco top-ecoroute top-final
.PHONY: clean
clean:
	rm -rf $(BUILD)/rxa_engine $(BUILD)/rxa_top

# Continuous integration and the project's own checks
include ci.mk
-include checks.mk
-include release.mk
