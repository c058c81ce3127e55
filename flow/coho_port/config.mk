# coho_port synthesis settings for OpenROAD-flow-scripts

export DESIGN_NAME      = coho_port
export DESIGN_NICKNAME  = coho_port
export PLATFORM         = asap7
export PLATFORM_DIR     = $(COHO_ROOT)/build/kit/asap7

# Sources
PORT_RTL ?= $(sort $(wildcard $(COHO_ROOT)/rtl/lib/*.sv)) $(sort $(wildcard $(COHO_ROOT)/rtl/port/*.sv))
export VERILOG_FILES      = $(PORT_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(COHO_ROOT)/flow/coho_port/synth.sdc

# Register-file macro
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Synthesis at the slow corner
# LVT comes first, so flops and clock buffers are LVT. RVT stays loaded because the
# clock-gate wrapper instantiates the RVT ICG.
export CORNER         = WC
export ASAP7_USE_VT   = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS    ?= -noabc
export ABC_AREA      ?= 0
export SYNTH_HIERARCHICAL ?= 0
