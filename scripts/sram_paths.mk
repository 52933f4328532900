# SRAM INTERFACE PATHS
# Paths into and out of each partition's SRAMs at FF and SS, on the A database and the B
# stepping's, from the parasitics of the level's sign-off run.

.PHONY: $(foreach level,cme_lane cme_flow,sram-paths-$(level) sram-paths-b-$(level))

define sram_paths_rule
sram-paths-$(1):
	@$$(call check_tool,$$(CHECK_PYTHON),$$@)
	@$$(call check_tool,openroad,$$@)
	$$(CHECK_ENV) $$(CHECK_PYTHON) scripts/sram_paths.py $(1) --build $$(CHECK_BUILD) --signoff $$(CHECK_SIGNOFF) \
	  --work $$(CHECK_WORK)/sram_paths

sram-paths-b-$(1):
	@$$(call check_tool,$$(CHECK_PYTHON),$$@)
	@$$(call check_tool,openroad,$$@)
	$$(CHECK_ENV) $$(CHECK_PYTHON) scripts/sram_paths.py $(1) --stepping b --build $$(CHECK_BUILD) \
	  --signoff $$(CHECK_SIGNOFF) --work $$(CHECK_WORK)/sram_paths
endef
$(foreach level,cme_lane cme_flow,$(eval $(call sram_paths_rule,$(level))))
