# SYNTHESIS SETTINGS SHARED BY EVERY LEVEL

export PLATFORM = asap7
export SYNTH_HDL_FRONTEND = slang

# Keep every module, so that cell names carry their unit for the floorplan and path reports.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Map at the slow corner. The stock adder map gives slow ripple cells at this corner.
export CORNER = WC
export ADDER_MAP_FILE =

# LVT comes first, so the flops, ties and clock tree take it. Mapping with SLVT as well gave 44% SLVT cells
# in the flow partition, over the 28% allowed, so SLVT is left to the repair stages on failing paths.
export ASAP7_USE_VT = LVT RVT

# The SDC computes its period, so give the mapper the figure.
export ABC_CLOCK_PERIOD_IN_PS = 969.697

# SRAM VIEWS
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

export SDC_FILE = $(PROJECT_ROOT)/constraints/$(DESIGN_NAME)/flow.sdc

# SOURCES BY LEVEL
# Each partition reads its own units and the shared files. The top reads the rest, so that its
# partition instances bind to the partitions' views.
include $(PROJECT_ROOT)/flow/units.mk
unit_files = $(foreach unit,$(1),$(PROJECT_ROOT)/rtl/$(unit).sv)
