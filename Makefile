SHELL := /bin/bash
LEVELS := cme_lane cme_flow cme_top
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 6

.PHONY: ci ci-parallel bench-check early-check $(addprefix early-,$(LEVELS)) model check-model check-cases signoff clean

# CONTINUOUS INTEGRATION
# The function checks run beside the two partitions' placement; the top is synthesized from the
# partitions' views, then every level's constraints are judged early and the placed partitions
# are held to the floorplan and scan targets.
ci: check-model check-cases check-scan-ports-cases
	$(MAKE) -j3 ci-parallel VIEW_STAGE=placed
	$(MAKE) synth-cme_top VIEW_STAGE=placed
	$(MAKE) early-check check-cme_lane check-cme_flow

ci-parallel: bench-check views-cme_lane views-cme_flow

check-model:
	python3 model/cme_ref.py tests/cases/spec_examples.json

# An own check must fail on its bad case: a partition fed 36 mV below its supply beside the top's via.
check-cases:
	python3 scripts/partition_drop.py --ir tests/cases/partition_drop/ir \
	  --def tests/cases/partition_drop/cme_top.def --build tests/cases/partition_drop \
	  | tee /dev/stderr | grep -q '^FAIL partition-drop: worst 5.149%'

bench-check:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) \
	    --out build/signoff/$$level.function || exit 1; \
	done

# EARLY CHECKS
# The partitions are judged on their placed databases, the top on its synthesized netlist.
early_input_cme_lane := build/cme_lane/placed.odb
early_input_cme_flow := build/cme_flow/placed.odb
early_input_cme_top := build/cme_top/orfs/results/asap7/cme_top/base/1_2_yosys.v

early-check: $(addprefix early-,$(LEVELS))

define early_rule
early-$(1):
	$$(SIGNOFF) run signoff/$(1).toml --early $$(early_input_$(1)) -j $$(SIGNOFF_CORES) --out build/signoff/$(1).early
endef
$(foreach level,$(LEVELS),$(eval $(call early_rule,$(level))))

# SIGN-OFF
# Every level from its sources to GDS, the partitions first since the top reads their views, then
# the B stepping's ECOs, the top's on the partitions' B views. Then the whole sign-off of each
# level in both steppings and our own checks on both.
SIGNOFF_RUNS := $(LEVELS) $(addsuffix _b,$(LEVELS))
SIGNOFF_CHECKS := $(foreach level,$(LEVELS),scan-shift-$(level) measures-$(level)) abstract-cme_lane abstract-cme_flow \
  sram-paths-cme_lane sram-paths-cme_flow four-state flat-timing scan-ports \
  $(foreach level,$(LEVELS),scan-shift-b-$(level) measures-b-$(level)) sram-paths-b-cme_lane sram-paths-b-cme_flow \
  flat-timing-b

.PHONY: $(addprefix signoff-run-,$(SIGNOFF_RUNS))

# The runs and checks go one at a time and in this order, since a top's run reads its partitions'
# reports and the checks read the runs. With -k every one runs, and the target fails if any failed.
# make -n still runs a recipe line that calls make, so the runs are targets of their own and are
# only printed there.
signoff:
	$(MAKE) final-cme_lane final-cme_flow
	$(MAKE) final-cme_top
	$(MAKE) b-cme_lane b-cme_flow
	$(MAKE) b-cme_top
	$(MAKE) -j1 -k $(addprefix signoff-run-,$(SIGNOFF_RUNS)) $(SIGNOFF_CHECKS)

$(addprefix signoff-run-,$(SIGNOFF_RUNS)): signoff-run-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_CORES) --out build/signoff/$*

# Decoded bytes a cycle with short segments at LANE_CONTEXTS 8 and 2, from the RTL (not part of the CI).
.PHONY: rates
rates:
	python3 scripts/rates.py --work build/rates --out runs/short_segments.csv --table runs/short_segments_table.rst -j 8

-include model/model.mk
-include flow/flow.mk
-include eco/eco.mk
-include flow/handoff.mk
-include scripts/checks.mk
-include scripts/sram_paths.mk

clean:
	rm -rf build/*
