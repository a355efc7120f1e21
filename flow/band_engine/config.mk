# band_engine synthesis settings

export DESIGN_NAME = band_engine
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv)) \
                        $(sort $(wildcard $(PROJECT_DIR)/rtl/band/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/band_engine_func.sdc

# macros
BAND_MACROS = fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach macro,$(BAND_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(BAND_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# slow corner, LVT for flops and buffers, SLVT only by repair
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# mapping
export ABC_CLOCK_PERIOD_IN_PS = 943
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1

# Keep only units above 5,000 gate equivalents as modules. Smaller modules
# (multipliers, adders, delay lines) are flattened into their parents, so ABC
# can take up the inverters at their ports and the constants on their inputs.
# Each large unit still gets its own ABC run and its own critical path.
export SYNTH_MINIMUM_KEEP_SIZE = 5000

# The twiddle tables are constant ROMs of up to 8,192 bits, which map to logic.
export SYNTH_MEMORY_MAX_BITS = 16384
