export DESIGN_NAME = cme_lane
export DESIGN_NICKNAME = cme_lane

include $(PROJECT_ROOT)/flow/common.mk
export VERILOG_FILES = $(call unit_files,$(SHARED_UNITS) $(LANE_UNITS))
