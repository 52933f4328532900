export DESIGN_NAME = cme_flow
export DESIGN_NICKNAME = cme_flow

include $(PROJECT_ROOT)/flow/common.mk
export VERILOG_FILES = $(call unit_files,$(SHARED_UNITS) $(FLOW_UNITS))
