# Engine synthesis settings

export PLATFORM = asap7
export DESIGN_NAME = bsd_engine
export DESIGN_NICKNAME = engine

# Sources
export VERILOG_FILES = $(ENGINE_VERILOG)
export SDC_FILE = $(PROJECT_ROOT)/constraints/bsd_engine.sdc
export SYNTH_HDL_FRONTEND = slang

# Read the SRAMs as black boxes from their Liberty
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Map at the slow corner
# LVT comes first, so that flops and clock buffers are LVT. Placement moves SLVT cells beyond the specification's
# share back to LVT by slack.
export CORNER = WC
export ASAP7_USE_VT = $(ENGINE_VT)
export ABC_CLOCK_PERIOD_IN_PS = 1111
export ADDER_MAP_FILE =

# Keep the engine units as modules, so that placement and reports can find them by name
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_MEMORY_MAX_BITS = 16384
