# IMPLEMENTATION FLOW
# ORFS synthesis, then our own OpenROAD stages, each reading the stage before it.
# Every level writes under build/NAME/, and ORFS under build/NAME/orfs/.

PROJECT_ROOT := $(CURDIR)
export PROJECT_ROOT

FLOW_LEVELS := cme_lane cme_flow cme_top
OPENROAD ?= openroad
PYTHON_EXE ?= python3

# Four threads a run, so that two runs side by side stay within eight.
# The placer's results depend on the thread count, so it is pinned.
FLOW_THREADS := 4

# Detailed routing and the ECO after it take eight, pinned likewise.
ROUTE_THREADS := 8

# Yosys would map every flop to DFFHQx4, which has no scan twin. The platform sets this list
# with '=', so it must come from the command line.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

STAGES := floorplan macros pins taps pdn scan gpl repair placed chains tree cts grt route eco final
STAGE_SCRIPTS := flow/settings.tcl flow/stage.tcl

orfs_results = build/$(1)/orfs/results/asap7/$(1)/base

# Every stage's database is kept, though make reaches it through pattern rules.
.SECONDARY: $(foreach level,$(FLOW_LEVELS),$(foreach stage,synth $(STAGES),build/$(level)/$(stage).odb))

.PHONY: $(foreach level,$(FLOW_LEVELS),synth-$(level) floorplan-$(level) gpl-$(level) place-$(level) route-$(level) final-$(level) clean-$(level))

# SYNTHESIS
# Each level is synthesized again only when its own sources change.
include flow/units.mk
synth_sources_cme_lane := $(foreach unit,$(SHARED_UNITS) $(LANE_UNITS),rtl/$(unit).sv)
synth_sources_cme_flow := $(foreach unit,$(SHARED_UNITS) $(FLOW_UNITS),rtl/$(unit).sv)
synth_sources_cme_top := $(filter-out $(foreach unit,$(LANE_UNITS) $(FLOW_UNITS),rtl/$(unit).sv),$(wildcard rtl/*.sv))

define synth_rule
build/$(1)/synth.odb: flow/common.mk flow/units.mk flow/$(1)/config.mk $(synth_sources_$(1)) constraints/$(1)/flow.sdc
	mkdir -p build/$(1)
	$$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$$(PROJECT_ROOT)/flow/$(1)/config.mk \
	  WORK_HOME=$$(PROJECT_ROOT)/build/$(1)/orfs \
	  NUM_CORES=$$(FLOW_THREADS) \
	  DONT_USE_CELLS="$$(SYNTH_DONT_USE)" \
	  synth
	cp $(call orfs_results,$(1))/1_synth.odb $$@
	DESIGN=$(1) $$(OPENROAD) -no_init -exit -threads $$(FLOW_THREADS) -log build/$(1)/synth_count.log \
	  flow/count_cells.tcl
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call synth_rule,$(level))))

# OPENROAD STAGES
# Each stage reads build/NAME/<previous>.odb and writes build/NAME/<stage>.odb and .log.
define stage_rule
build/%/$(2).odb: build/%/$(1).odb flow/$(2).tcl $$(STAGE_SCRIPTS) constraints/%/flow.sdc
	DESIGN=$$* INPUT_STAGE=$(1) OUTPUT_STAGE=$(2) \
	  $$(OPENROAD) -no_init -exit -threads $$(FLOW_THREADS) -log build/$$*/$(2).log flow/$(2).tcl
endef
$(eval $(call stage_rule,synth,floorplan))
$(eval $(call stage_rule,floorplan,macros))
$(eval $(call stage_rule,macros,pins))
$(eval $(call stage_rule,pins,taps))
$(eval $(call stage_rule,taps,pdn))
$(eval $(call stage_rule,pdn,scan))
$(eval $(call stage_rule,scan,gpl))
$(eval $(call stage_rule,gpl,repair))
$(eval $(call stage_rule,repair,placed))
$(eval $(call stage_rule,placed,chains))
$(eval $(call stage_rule,chains,tree))
$(eval $(call stage_rule,tree,cts))
$(eval $(call stage_rule,cts,grt))
# Every level's final stage reads the ECO's database: Vt swaps on the failing setup paths of the
# routed database, which change no wire (a level that meets the margin passes through unchanged).
FINAL_INPUT_cme_flow := eco
FINAL_INPUT_cme_lane := eco
FINAL_INPUT_cme_top := eco
define final_rule
build/$(1)/final.odb: build/$(1)/$$(FINAL_INPUT_$(1)).odb flow/final.tcl $$(STAGE_SCRIPTS) constraints/$(1)/flow.sdc
	DESIGN=$(1) INPUT_STAGE=$$(FINAL_INPUT_$(1)) OUTPUT_STAGE=final \
	  $$(OPENROAD) -no_init -exit -threads $$(FLOW_THREADS) -log build/$(1)/final.log flow/final.tcl
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call final_rule,$(level))))

# The partitions keep their wires out of the margin that the top routes in.
$(foreach level,cme_lane cme_flow,$(eval build/$(level)/grt.odb: flow/margins.tcl))

build/%/route.odb: build/%/grt.odb flow/route.tcl $(STAGE_SCRIPTS) constraints/%/flow.sdc
	DESIGN=$* INPUT_STAGE=grt OUTPUT_STAGE=route \
	  $(OPENROAD) -no_init -exit -threads $(ROUTE_THREADS) -log build/$*/route.log flow/route.tcl

build/%/eco.odb: build/%/route.odb flow/eco.tcl flow/eco_extract.tcl flow/eco_timing.tcl flow/eco_open.tcl \
    flow/eco_round.tcl flow/eco_swap.tcl flow/eco_names.tcl $(STAGE_SCRIPTS) constraints/%/flow.sdc
	DESIGN=$* OPENROAD=$(OPENROAD) FLOW_THREADS=$(ROUTE_THREADS) tclsh flow/eco.tcl

# The chain order is written beside the chains stage's database, and the final stage writes the
# final database, DEF and netlist. The empty recipes make make look at their dates again once the
# stage has run; without them a GDS was left older than its DEF.
$(foreach level,$(FLOW_LEVELS),$(eval build/$(level)/chains.txt: build/$(level)/chains.odb ;))
$(foreach level,$(FLOW_LEVELS),$(eval \
  build/$(level)/final/$(level).odb build/$(level)/final/$(level).def build/$(level)/final/$(level).v: \
    build/$(level)/final.odb ;))

# GDS
# The platform's KLayout technology finds its LEFs relative to the DEF's folder, so its copy is
# written there. The SRAMs have no layout in the kit and stay empty cells.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KLAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach tag,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef
CELL_GDS := $(foreach tag,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

# Arguments: level, its build folder, the LEFs and GDS of its partitions.
define gds_rule
$(2)/final/$(1).gds: $(2)/final/$(1).def $(4)
	$$(PYTHON_EXE) $$(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $$(PLATFORM_DIR)/KLayout/asap7.lyt --output $(2)/final/$(1).lyt \
	  --lef-files $$(KLAYOUT_LEFS) $(3) --reference-dir $(2)/final
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(1) \
	  -rd in_def=$(2)/final/$(1).def -rd in_files="$$(strip $$(CELL_GDS) $(4))" -rd seal_file= \
	  -rd out_file=$$@ -rd tech_file=$(2)/final/$(1).lyt -rd layer_map= \
	  -r $$(FLOW_HOME)/util/def2stream.py > $(2)/gds.log 2>&1
endef
$(foreach level,cme_lane cme_flow,$(eval $(call gds_rule,$(level),build/$(level))))

# Level plans are read by the floorplan, macro and pin stages.
$(foreach level,$(FLOW_LEVELS),\
  $(eval build/$(level)/floorplan.odb build/$(level)/macros.odb build/$(level)/pins.odb: \
    $(wildcard flow/$(level)/*.tcl)))

# The flow partition lines up its lane 2 and 3 pins with the lane's own.
build/cme_lane/pin_plan.txt: build/cme_lane/pins.odb flow/pin_plan.tcl
	DESIGN=cme_lane $(OPENROAD) -no_init -exit -log build/cme_lane/pin_plan.log flow/pin_plan.tcl
build/cme_flow/pins.odb: build/cme_lane/pin_plan.txt

# LEVEL TARGETS
define level_rule
synth-$(1): build/$(1)/synth.odb
floorplan-$(1): build/$(1)/pdn.odb
gpl-$(1): build/$(1)/gpl.odb
place-$(1): build/$(1)/placed.odb
route-$(1): build/$(1)/final.odb
final-$(1): build/$(1)/final/$(1).gds build/$(1)/chains.txt views-$(1)
clean-$(1):
	rm -rf build/$(1)
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call level_rule,$(level))))

# The top's own stages after placement.
-include flow/cme_top/stages.mk

# PARTITION VIEWS
# An abstract and a timing view of each routed partition, one corner a session. CI takes them
# from the placed database (VIEW_STAGE=placed), so that the top can be synthesized early.
VIEW_STAGE ?= final

define views_rule
build/$(1)/$(1).lef build/$(1)/$(1)_slow.lib &: build/$(1)/$$(VIEW_STAGE).odb flow/views.tcl flow/margins.tcl $$(STAGE_SCRIPTS)
	DESIGN=$(1) INPUT_STAGE=$$(VIEW_STAGE) TIMING_CORNER=slow \
	  $$(OPENROAD) -no_init -exit -threads $$(FLOW_THREADS) -log build/$(1)/views_slow.log flow/views.tcl

build/$(1)/$(1)_fast.lib: build/$(1)/$$(VIEW_STAGE).odb flow/views.tcl $$(STAGE_SCRIPTS)
	DESIGN=$(1) INPUT_STAGE=$$(VIEW_STAGE) TIMING_CORNER=fast \
	  $$(OPENROAD) -no_init -exit -threads $$(FLOW_THREADS) -log build/$(1)/views_fast.log flow/views.tcl

build/$(1)/$(1)_typical.lib: build/$(1)/$$(VIEW_STAGE).odb flow/views.tcl $$(STAGE_SCRIPTS)
	DESIGN=$(1) INPUT_STAGE=$$(VIEW_STAGE) TIMING_CORNER=typical \
	  $$(OPENROAD) -no_init -exit -threads $$(FLOW_THREADS) -log build/$(1)/views_typical.log flow/views.tcl

.PHONY: views-$(1)
views-$(1): build/$(1)/$(1).lef build/$(1)/$(1)_slow.lib build/$(1)/$(1)_typical.lib build/$(1)/$(1)_fast.lib
endef
$(foreach level,cme_lane cme_flow,$(eval $(call views_rule,$(level))))

# The top is synthesized and placed against the partitions' views.
build/cme_top/synth.odb: $(foreach level,cme_lane cme_flow,build/$(level)/$(level).lef build/$(level)/$(level)_slow.lib build/$(level)/$(level)_fast.lib)

# FLOORPLAN AND SCAN CHECK
# CI holds the lane to its plan. check-NAME does the same for any placed level.
.PHONY: floorplan-check $(foreach level,$(FLOW_LEVELS),check-$(level) picture-$(level))
floorplan-check: check-cme_lane

define check_rule
check-$(1): | build/$(1)/placed.odb
	DESIGN=$(1) $$(OPENROAD) -no_init -exit -threads $$(FLOW_THREADS) -log build/$(1)/check_floorplan.log \
	  scripts/check_floorplan.tcl

picture-$(1):
	DESIGN=$(1) PICTURE=$$(PROJECT_ROOT)/runs/$(1)_placed.png QT_QPA_PLATFORM=offscreen \
	  $$(OPENROAD) -no_init -no_splash -gui -exit flow/picture.tcl

congestion-picture-$(1):
	DESIGN=$(1) PICTURE_STAGE=grt PICTURE_CONGESTION=$$(if $$(filter cme_top,$(1)),0.0,0.25) \
	  PICTURE=$$(PROJECT_ROOT)/runs/$(1)_congestion.png QT_QPA_PLATFORM=offscreen \
	  $$(OPENROAD) -no_init -no_splash -gui -exit flow/picture.tcl

routed-picture-$(1):
	DESIGN=$(1) PICTURE_STAGE=final PICTURE=$$(PROJECT_ROOT)/runs/$(1)_routed.png QT_QPA_PLATFORM=offscreen \
	  $$(OPENROAD) -no_init -no_splash -gui -exit flow/picture.tcl
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call check_rule,$(level))))
