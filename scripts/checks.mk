# OWN CHECKS
# Inputs are the final databases under CHECK_BUILD and the whole signoff runs under CHECK_SIGNOFF.

CHECK_LEVELS := cme_lane cme_flow cme_top
CHECK_BUILD ?= build
CHECK_SIGNOFF ?= build/signoff
CHECK_WORK ?= build/checks
CHECK_PYTHON := $(or $(PYTHON_EXE),python3)
CHECK_ENV := FLOW_HOME=$(or $(FLOW_HOME),/opt/orfs/flow)

check_tool = command -v $(1) >/dev/null || { echo "FAIL $(2): $(1) is not installed"; exit 1; }

.PHONY: four-state flat-timing $(foreach level,$(CHECK_LEVELS),scan-shift-$(level) measures-$(level) scan-shift-b-$(level) measures-b-$(level)) \
  abstract-cme_lane abstract-cme_flow

define own_check_rule
scan-shift-$(1):
	@$$(call check_tool,$$(CHECK_PYTHON),$$@)
	$$(CHECK_ENV) $$(CHECK_PYTHON) scripts/scan_shift.py $(1) --build $$(CHECK_BUILD) --work $$(CHECK_WORK)/scan

measures-$(1):
	@$$(call check_tool,$$(CHECK_PYTHON),$$@)
	$$(CHECK_ENV) $$(CHECK_PYTHON) scripts/measures.py $(1) --build $$(CHECK_BUILD) --signoff $$(CHECK_SIGNOFF) \
	  --work $$(CHECK_WORK)/measures

# The same checks on the B stepping's database and its sign-off run (NAME_b).
scan-shift-b-$(1):
	@$$(call check_tool,$$(CHECK_PYTHON),$$@)
	$$(CHECK_ENV) $$(CHECK_PYTHON) scripts/scan_shift.py $(1) --stepping b --build $$(CHECK_BUILD) --work $$(CHECK_WORK)/scan

measures-b-$(1):
	@$$(call check_tool,$$(CHECK_PYTHON),$$@)
	$$(CHECK_ENV) $$(CHECK_PYTHON) scripts/measures.py $(1) --stepping b --build $$(CHECK_BUILD) --signoff $$(CHECK_SIGNOFF) \
	  --work $$(CHECK_WORK)/measures
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call own_check_rule,$(level))))

four-state:
	@$(call check_tool,$(CHECK_PYTHON),$@)
	$(CHECK_ENV) $(CHECK_PYTHON) scripts/four_state.py --build $(CHECK_BUILD) --work $(CHECK_WORK)/four_state

flat-timing:
	@$(call check_tool,sta,$@)
	$(CHECK_ENV) SIGNOFF_DIR=$(CHECK_SIGNOFF) WORK_DIR=$(CHECK_WORK)/flat_timing \
	  sta -no_init -no_splash -exit scripts/flat_timing.tcl

# A partition's routed wires stay inside the area that its abstract blocks.
define abstract_check_rule
abstract-$(1):
	@$$(call check_tool,$$(CHECK_PYTHON),$$@)
	$$(CHECK_PYTHON) scripts/check_abstract.py $(1) --lef $$(CHECK_BUILD)/$(1)/$(1).lef \
	  --def $$(CHECK_BUILD)/$(1)/final/$(1).def
endef
$(foreach level,cme_lane cme_flow,$(eval $(call abstract_check_rule,$(level))))
