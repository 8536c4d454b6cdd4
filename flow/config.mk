# ORFS settings for ULTX synthesis; the stages after it are flow/*.tcl

export DESIGN_NAME     = ultx
export DESIGN_NICKNAME = ultx
export PLATFORM        = asap7

export VERILOG_FILES  ?= $(sort $(wildcard $(ULTX_ROOT)/rtl/*.v))
export SDC_FILE        = $(ULTX_ROOT)/flow/ultx.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943

# Corners: the slow one maps the logic, both are kept for the later stages
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Flops and clock cells come from the first Vt named. SLVT is kept for
# repair by slack, under the specification's 28% of cells.
export ASAP7_USE_VT = LVT RVT

# SRAM views from the platform
SRAMS = fakeram_256x128 fakeram_256x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)

# The stock adder map gives slow carry chains at this clock; ABC maps them instead
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# Units keep their own names so that placement can fence them and count them
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
