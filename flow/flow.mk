# IMPLEMENTATION FLOW
# ORFS synthesis, then our own OpenROAD stages, each reading the stage before it.
# Every level writes under build/NAME/, and ORFS under build/NAME/orfs/.

PROJECT_ROOT := $(CURDIR)
export PROJECT_ROOT

FLOW_LEVELS := cme_lane cme_flow cme_top
OPENROAD ?= openroad

# Four threads a run, so that two runs side by side stay within eight.
# The placer's results depend on the thread count, so it is pinned.
FLOW_THREADS := 4

# Yosys would map every flop to DFFHQx4, which has no scan twin. The platform sets this list
# with '=', so it must come from the command line.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

STAGES := floorplan macros pins taps pdn scan gpl repair placed
STAGE_SCRIPTS := flow/settings.tcl flow/stage.tcl

orfs_results = build/$(1)/orfs/results/asap7/$(1)/base

# Every stage's database is kept, though make reaches it through pattern rules.
.SECONDARY: $(foreach level,$(FLOW_LEVELS),$(foreach stage,synth $(STAGES),build/$(level)/$(stage).odb))

.PHONY: $(foreach level,$(FLOW_LEVELS),synth-$(level) floorplan-$(level) gpl-$(level) place-$(level) clean-$(level))

# SYNTHESIS
define synth_rule
build/$(1)/synth.odb: flow/common.mk flow/$(1)/config.mk $(wildcard rtl/*.sv) constraints/$(1)/flow.sdc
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

# Level plans are read by the floorplan, macro and pin stages.
$(foreach level,$(FLOW_LEVELS),\
  $(eval build/$(level)/floorplan.odb build/$(level)/macros.odb build/$(level)/pins.odb: \
    $(wildcard flow/$(level)/*.tcl)))

# LEVEL TARGETS
define level_rule
synth-$(1): build/$(1)/synth.odb
floorplan-$(1): build/$(1)/pdn.odb
gpl-$(1): build/$(1)/gpl.odb
place-$(1): build/$(1)/placed.odb
clean-$(1):
	rm -rf build/$(1)
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call level_rule,$(level))))

# PARTITION VIEWS
# An abstract and a timing view of each placed partition, one corner a session.
define views_rule
build/$(1)/$(1).lef build/$(1)/$(1)_slow.lib &: build/$(1)/placed.odb flow/views.tcl $$(STAGE_SCRIPTS)
	DESIGN=$(1) INPUT_STAGE=placed TIMING_CORNER=slow \
	  $$(OPENROAD) -no_init -exit -threads $$(FLOW_THREADS) -log build/$(1)/views_slow.log flow/views.tcl

build/$(1)/$(1)_fast.lib: build/$(1)/placed.odb flow/views.tcl $$(STAGE_SCRIPTS)
	DESIGN=$(1) INPUT_STAGE=placed TIMING_CORNER=fast \
	  $$(OPENROAD) -no_init -exit -threads $$(FLOW_THREADS) -log build/$(1)/views_fast.log flow/views.tcl

build/$(1)/$(1)_typical.lib: build/$(1)/placed.odb flow/views.tcl $$(STAGE_SCRIPTS)
	DESIGN=$(1) INPUT_STAGE=placed TIMING_CORNER=typical \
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

picture-$(1): | build/$(1)/placed.odb
	DESIGN=$(1) PICTURE=$$(PROJECT_ROOT)/runs/$(1)_placed.png QT_QPA_PLATFORM=offscreen \
	  $$(OPENROAD) -no_init -no_splash -gui -exit flow/picture.tcl
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call check_rule,$(level))))
