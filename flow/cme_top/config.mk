export DESIGN_NAME = cme_top
export DESIGN_NICKNAME = cme_top

include $(PROJECT_ROOT)/flow/common.mk

export VERILOG_FILES = $(filter-out $(call unit_files,$(LANE_UNITS) $(FLOW_UNITS)),$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))

# The partitions are read as black boxes from their placed views.
export ADDITIONAL_LEFS += $(PROJECT_ROOT)/build/cme_lane/cme_lane.lef $(PROJECT_ROOT)/build/cme_flow/cme_flow.lef
export ADDITIONAL_LIBS += $(PROJECT_ROOT)/build/cme_lane/cme_lane_slow.lib $(PROJECT_ROOT)/build/cme_flow/cme_flow_slow.lib
