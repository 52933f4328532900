# OWN CHECKS
# Inputs are the final databases under CHECK_BUILD and the whole signoff runs under CHECK_SIGNOFF.

CHECK_LEVELS := cme_lane cme_flow cme_top
CHECK_BUILD ?= build
CHECK_SIGNOFF ?= build/signoff
CHECK_WORK ?= build/checks
CHECK_PYTHON := $(or $(PYTHON_EXE),python3)
CHECK_ENV := FLOW_HOME=$(or $(FLOW_HOME),/opt/orfs/flow)

check_tool = command -v $(1) >/dev/null || { echo "FAIL $(2): $(1) is not installed"; exit 1; }

.PHONY: four-state flat-timing flat-timing-b scan-ports check-scan-ports-cases $(foreach level,$(CHECK_LEVELS),scan-shift-$(level) measures-$(level) scan-shift-b-$(level) measures-b-$(level)) \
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

# The same on the B stepping: every level's B sign-off run (NAME_b) and the B constraints.
flat-timing-b:
	@$(call check_tool,sta,$@)
	$(CHECK_ENV) FLAT_STEPPING=b SIGNOFF_DIR=$(CHECK_SIGNOFF) WORK_DIR=$(CHECK_WORK)/flat_timing_b \
	  sta -no_init -no_splash -exit scripts/flat_timing.tcl

# A partition's routed wires stay inside the area that its abstract blocks.
define abstract_check_rule
abstract-$(1):
	@$$(call check_tool,$$(CHECK_PYTHON),$$@)
	$$(CHECK_PYTHON) scripts/check_abstract.py $(1) --lef $$(CHECK_BUILD)/$(1)/$(1).lef \
	  --def $$(CHECK_BUILD)/$(1)/final/$(1).def
endef
$(foreach level,cme_lane cme_flow,$(eval $(call abstract_check_rule,$(level))))

# Mission mode excludes the scan ports' setup checks only while they carry no mission data.
scan-ports:
	@$(call check_tool,sta,$@)
	$(CHECK_ENV) TOP_NETLIST=$(CHECK_BUILD)/cme_top/final/cme_top.v \
	  LANE_NETLIST=$(CHECK_BUILD)/cme_lane/final/cme_lane.v FLOW_NETLIST=$(CHECK_BUILD)/cme_flow/final/cme_flow.v \
	  WORK_DIR=$(CHECK_WORK)/scan_ports sta -no_init -no_splash -exit scripts/scan_ports.tcl

# Each bad top breaks one property on its own chain, and all share the small partitions.
SCAN_PORT_CASES := tests/cases/scan_ports
scan_ports_case = $(CHECK_ENV) TOP_NETLIST=$(SCAN_PORT_CASES)/$(1).v LANE_NETLIST=$(SCAN_PORT_CASES)/cme_lane.v \
  FLOW_NETLIST=$(SCAN_PORT_CASES)/cme_flow.v WORK_DIR=$(CHECK_WORK)/scan_ports/cases/$(1) \
  sta -no_init -no_splash -exit scripts/scan_ports.tcl | tee /dev/stderr | grep -q '^$(2)'

check-scan-ports-cases:
	@$(call check_tool,sta,$@)
	$(call scan_ports_case,good,PASS scan-ports: 6 scan_in ports)
	$(call scan_ports_case,bad_capture,FAIL scan-ports: scan_in\[5\] reaches capture/D )
	$(call scan_ports_case,bad_bypass,FAIL scan-ports: scan_in\[5\] reaches port scan_out\[5\])
	$(call scan_ports_case,bad_tied_enable,FAIL scan-ports: merge_0/SE is not reached from scan_en)
	$(call scan_ports_case,bad_inverted_enable,FAIL scan-ports: merge_0/SE is 1)
	$(call scan_ports_case,bad_gate,FAIL scan-ports: scan_out\[5\] is driven through scan_out_gate )
