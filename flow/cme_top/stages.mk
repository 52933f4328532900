# TOP STAGES AFTER PLACEMENT
# The top buffers the nets that must go round u_flow, stitches its own chains and builds two
# matched trees with scripts of its own. Its global route leaves no margin on the layers. Repair
# after the tree and detailed route are the shared stages.
TOP_STAGE = DESIGN=cme_top INPUT_STAGE=$(1) OUTPUT_STAGE=$(2) \
  $(OPENROAD) -no_init -exit -threads $(FLOW_THREADS) -log build/cme_top/$(2).log flow/cme_top/$(2).tcl

build/cme_top/detours.odb: build/cme_top/placed.odb flow/cme_top/detours.tcl $(STAGE_SCRIPTS) constraints/cme_top/flow.sdc
	$(call TOP_STAGE,placed,detours)

build/cme_top/chains.odb: build/cme_top/detours.odb flow/cme_top/chains.tcl $(STAGE_SCRIPTS) constraints/cme_top/flow.sdc
	$(call TOP_STAGE,detours,chains)

build/cme_top/tree.odb: build/cme_top/chains.odb flow/cme_top/tree.tcl $(STAGE_SCRIPTS) constraints/cme_top/flow.sdc
	$(call TOP_STAGE,chains,tree)

build/cme_top/grt.odb: build/cme_top/cts.odb flow/cme_top/grt.tcl $(STAGE_SCRIPTS) constraints/cme_top/flow.sdc
	$(call TOP_STAGE,cts,grt)

# GDS
# The partitions' own GDS replaces their abstracts, and their LEFs join the technology so that
# the DEF's partition instances resolve.
TOP_PARTITION_GDS := build/cme_lane/final/cme_lane.gds build/cme_flow/final/cme_flow.gds

$(eval $(call gds_rule,cme_top,build/cme_top,build/cme_lane/cme_lane.lef build/cme_flow/cme_flow.lef,$(TOP_PARTITION_GDS)))

# POWER SOURCES
# Feed points on the routed database's M9 straps, which the sign-off configuration includes.
signoff/cme_top.sources.toml: build/cme_top/final/cme_top.odb flow/cme_top/power_sources.tcl
	DESIGN=cme_top SOURCES_FILE=$@ $(OPENROAD) -no_init -exit -threads $(FLOW_THREADS) \
	  -log build/cme_top/power_sources.log flow/cme_top/power_sources.tcl

# The top writes no views of its own, so its final target asks only for the feed points.
.PHONY: sources-cme_top views-cme_top
sources-cme_top: signoff/cme_top.sources.toml
views-cme_top: signoff/cme_top.sources.toml
