# HAND-OFF VIEWS
# Each level's views for chip integration go to build/handoff/NAME/STEPPING/, from its final
# database and its whole sign-off run. Stepping b is the margin ECO's database, whose folder
# mirrors final/. Paths take NAME for the level.
STEPPING ?= a
HANDOFF_LEVELS := cme_lane cme_flow cme_top
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

HANDOFF_DATABASE_a := build/NAME/final
HANDOFF_DATABASE_b := build/NAME/b/final
HANDOFF_SIGNOFF_a := build/signoff/NAME
HANDOFF_SIGNOFF_b := build/signoff/NAME_b
HANDOFF_CONSTRAINTS_a := constraints/NAME
HANDOFF_CONSTRAINTS_b := eco/constraints/NAME
HANDOFF_ENV_b := ECO_SETTINGS=eco/settings.tcl
HANDOFF_DATABASE ?= $(HANDOFF_DATABASE_$(STEPPING))
HANDOFF_SIGNOFF ?= $(HANDOFF_SIGNOFF_$(STEPPING))
HANDOFF_CONSTRAINTS ?= $(HANDOFF_CONSTRAINTS_$(STEPPING))

# The B stepping times hold and transition with its own margins, in eco/constraints/, and its
# views are written with its own settings.
ifneq ($(filter handoff%,$(MAKECMDGOALS)),)
ifeq ($(HANDOFF_CONSTRAINTS),)
$(error STEPPING=$(STEPPING) has no mode constraints: set HANDOFF_CONSTRAINTS to their folder, with NAME for the level)
endif
endif

handoff_dir = build/handoff/$(1)/$(STEPPING)
handoff_path = $(subst NAME,$(2),$(HANDOFF_$(1)))
signoff_corner_slow := SS
signoff_corner_typical := TT
signoff_corner_fast := FF

# The top reads its partitions' views of the same stepping, so that the set agrees with itself.
HANDOFF_PARTITION_VIEWS := build/handoff/NAME/$(STEPPING)
handoff_partition_views_cme_top := $(foreach level,cme_lane cme_flow,$(call handoff_dir,$(level))/$(level).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_dir,$(level))/$(level)_$(corner).lib))

.PHONY: handoff $(addprefix handoff-,$(HANDOFF_LEVELS))
handoff: $(addprefix handoff-,$(HANDOFF_LEVELS))

# COPIES
define handoff_copy_rule
$(call handoff_dir,$(1))/$(1)$(2): $(call handoff_path,DATABASE,$(1))/$(1)$(2)
	mkdir -p $$(@D)
	cp $$< $$@
endef

# ABSTRACT AND TIMING VIEWS
# The partitions' own view script, one corner a session, writing into the hand-off's work folder.
# The parasitics are sign-off's own extraction where its run kept them, else the view session's.
define handoff_corner_rule
$(call handoff_dir,$(1))/work/$(1)_$(2).lib $(call handoff_dir,$(1))/work/views_$(2).spef \
  $(if $(filter slow,$(2)),$(call handoff_dir,$(1))/work/$(1).lef) &: \
    $(call handoff_path,DATABASE,$(1))/$(1).odb flow/views.tcl flow/margins.tcl $$(STAGE_SCRIPTS) \
    $(handoff_partition_views_$(1))
	mkdir -p $$(@D)
	$(HANDOFF_ENV_$(STEPPING)) DESIGN=$(1) INPUT_STAGE=final INPUT_DATABASE=$(call handoff_path,DATABASE,$(1))/$(1).odb \
	  TIMING_CORNER=$(2) VIEW_DIR=$(call handoff_dir,$(1))/work PARTITION_VIEWS=$(HANDOFF_PARTITION_VIEWS) \
	  $$(OPENROAD) -no_init -exit -threads $$(FLOW_THREADS) -log $(call handoff_dir,$(1))/work/views_$(2).log \
	  flow/views.tcl

$(call handoff_dir,$(1))/$(1)_$(2).lib: $(call handoff_dir,$(1))/work/$(1)_$(2).lib
	cp $$< $$@

$(call handoff_dir,$(1))/$(1)_$(2).spef: \
    $(or $(wildcard $(call handoff_path,SIGNOFF,$(1))/parasitics/$(signoff_corner_$(2)).spef),\
      $(call handoff_dir,$(1))/work/views_$(2).spef)
	mkdir -p $$(@D)
	cp $$< $$@
endef

# CONSTRAINTS BY MODE
# Each mode's SDC is read on the database with the slow corner's parasitics and written back flat.
define handoff_mode_rule
$(call handoff_dir,$(1))/$(1)_$(2).sdc: $(call handoff_path,DATABASE,$(1))/$(1).odb \
    $(call handoff_dir,$(1))/$(1)_slow.spef $(wildcard $(call handoff_path,CONSTRAINTS,$(1))/*.sdc) \
    flow/handoff_sdc.tcl $$(STAGE_SCRIPTS) $(filter %_slow.lib,$(handoff_partition_views_$(1)))
	DESIGN=$(1) INPUT_DATABASE=$(call handoff_path,DATABASE,$(1))/$(1).odb \
	  SPEF_FILE=$(call handoff_dir,$(1))/$(1)_slow.spef MODE_SDC=$(call handoff_path,CONSTRAINTS,$(1))/$(2).sdc \
	  SDC_FILE=$$@ PARTITION_VIEWS=$(HANDOFF_PARTITION_VIEWS) \
	  $$(OPENROAD) -no_init -exit -threads $$(FLOW_THREADS) -log $(call handoff_dir,$(1))/work/sdc_$(2).log \
	  flow/handoff_sdc.tcl
endef

# LEVEL
# The summary is refused when the report judged another database or GDS than the ones handed off.
define handoff_rule
$(call handoff_dir,$(1))/$(1).lef: $(call handoff_dir,$(1))/work/$(1).lef
	cp $$< $$@

$(call handoff_dir,$(1))/$(1)_pins.txt: $(call handoff_path,DATABASE,$(1))/$(1).odb flow/pin_order.tcl
	mkdir -p $(call handoff_dir,$(1))/work
	DESIGN=$(1) PIN_DATABASE=$$< PIN_ORDER_FILE=$$@ \
	  $$(OPENROAD) -no_init -exit -threads 1 -log $(call handoff_dir,$(1))/work/pin_order.log flow/pin_order.tcl

$(call handoff_dir,$(1))/signoff_report.json: $(call handoff_path,SIGNOFF,$(1))/report.json
	mkdir -p $$(@D)
	cp $$< $$@

$(call handoff_dir,$(1))/signoff_summary.txt: $(call handoff_path,SIGNOFF,$(1))/report.json \
    $(call handoff_dir,$(1))/$(1).odb $(call handoff_dir,$(1))/$(1).gds flow/handoff_summary.tcl
	tclsh flow/handoff_summary.tcl $(1) $$< $(call handoff_dir,$(1))/$(1).odb $(call handoff_dir,$(1))/$(1).gds $$@

handoff-$(1): $(foreach suffix,.gds .odb .v .lef _pins.txt,$(call handoff_dir,$(1))/$(1)$(suffix)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_dir,$(1))/$(1)_$(corner).lib $(call handoff_dir,$(1))/$(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(call handoff_dir,$(1))/$(1)_$(mode).sdc) \
  $(call handoff_dir,$(1))/signoff_report.json $(call handoff_dir,$(1))/signoff_summary.txt
endef

$(foreach level,$(HANDOFF_LEVELS),\
  $(foreach suffix,.gds .odb .v,$(eval $(call handoff_copy_rule,$(level),$(suffix)))) \
  $(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner_rule,$(level),$(corner)))) \
  $(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode_rule,$(level),$(mode)))) \
  $(eval $(call handoff_rule,$(level))))
