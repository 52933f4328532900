# B STEPPING
# The B stepping is an ECO on each level's A database, in build/NAME/b/: the flow's ECO stages run
# with eco/settings.tcl against the flow SDC with the B margins, then the final stage, the GDS and,
# for a partition, the views that the B top reads. The A rules are not touched, so make still
# builds the A stepping.
B_ENV := ECO_SETTINGS=eco/settings.tcl

# Pinned, since the routers' results depend on the thread count.
B_THREADS := 7
B_SCRIPTS := eco/settings.tcl flow/eco_hold_swap.tcl flow/eco.tcl flow/eco_extract.tcl flow/eco_timing.tcl flow/eco_open.tcl \
  flow/eco_round.tcl flow/eco_swap.tcl flow/eco_names.tcl $(STAGE_SCRIPTS)

.PHONY: $(foreach level,$(FLOW_LEVELS),b-$(level) b-views-$(level))

define b_rule
build/$(1)/b/flow.sdc: constraints/$(1)/flow.sdc eco/constraints/margins.sdc
	mkdir -p build/$(1)/b
	cat $$^ > $$@

build/$(1)/b/eco.odb: build/$(1)/final.odb build/$(1)/b/flow.sdc $$(B_SCRIPTS)
	$$(B_ENV) DESIGN=$(1) OPENROAD=$$(OPENROAD) FLOW_THREADS=$$(B_THREADS) tclsh flow/eco.tcl

build/$(1)/b/final.odb: build/$(1)/b/eco.odb flow/final.tcl $$(B_SCRIPTS)
	$$(B_ENV) DESIGN=$(1) INPUT_STAGE=eco OUTPUT_STAGE=final \
	  $$(OPENROAD) -no_init -exit -threads $$(B_THREADS) -log build/$(1)/b/final.log flow/final.tcl

build/$(1)/b/final/$(1).odb build/$(1)/b/final/$(1).def build/$(1)/b/final/$(1).v: build/$(1)/b/final.odb ;

b-$(1): build/$(1)/b/final/$(1).gds build/$(1)/b/final/$(1).v
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call b_rule,$(level))))

# PARTITION VIEWS
# One corner a session, as in the A stepping. The slow session writes the abstract too.
define b_views_rule
build/$(1)/b/$(1)_$(2).lib: build/$(1)/b/final.odb flow/views.tcl flow/margins.tcl $$(B_SCRIPTS)
	$$(B_ENV) DESIGN=$(1) INPUT_STAGE=final TIMING_CORNER=$(2) \
	  $$(OPENROAD) -no_init -exit -threads $$(B_THREADS) -log build/$(1)/b/views_$(2).log flow/views.tcl
endef
$(foreach level,cme_lane cme_flow,$(foreach corner,slow typical fast,$(eval $(call b_views_rule,$(level),$(corner)))))

define b_partition_rule
build/$(1)/b/$(1).lef: build/$(1)/b/$(1)_slow.lib ;
b-views-$(1): build/$(1)/b/$(1).lef $(foreach corner,slow typical fast,build/$(1)/b/$(1)_$(corner).lib)
b-$(1): b-views-$(1)
$$(eval $$(call gds_rule,$(1),build/$(1)/b))
endef
$(foreach level,cme_lane cme_flow,$(eval $(call b_partition_rule,$(level))))

# TOP LEVEL
# The B top is timed and streamed with the partitions' B views and layouts.
B_PARTITION_VIEWS := $(foreach level,cme_lane cme_flow,build/$(level)/b/$(level).lef \
  $(foreach corner,slow typical fast,build/$(level)/b/$(level)_$(corner).lib))
B_PARTITION_GDS := $(foreach level,cme_lane cme_flow,build/$(level)/b/final/$(level).gds)
build/cme_top/b/eco.odb: $(B_PARTITION_VIEWS)
$(eval $(call gds_rule,cme_top,build/cme_top/b,build/cme_lane/b/cme_lane.lef build/cme_flow/b/cme_flow.lef,$(B_PARTITION_GDS)))
