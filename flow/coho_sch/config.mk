# coho_sch synthesis settings for OpenROAD-flow-scripts, with coho_port as a hard macro

export DESIGN_NAME      = coho_sch
export DESIGN_NICKNAME  = coho_sch
export PLATFORM         = asap7
export PLATFORM_DIR     = $(COHO_ROOT)/build/kit/asap7

# Sources
# The partition comes in as its abstract, so rtl/port stays out.
TOP_RTL ?= $(sort $(wildcard $(COHO_ROOT)/rtl/lib/*.sv)) $(sort $(wildcard $(COHO_ROOT)/rtl/top/*.sv))
export VERILOG_FILES      = $(TOP_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(COHO_ROOT)/flow/sdc/coho_sch.sdc

# Partition abstract
# Without it the partition's RTL is read as a black box, which gives the same
# netlist but no database, since the LEF is missing.
PORT_VIEW_DIR ?= $(COHO_ROOT)/build/coho_port/abstract
ifneq ($(wildcard $(PORT_VIEW_DIR)/coho_port_SS.lib),)
export ADDITIONAL_LEFS = $(PORT_VIEW_DIR)/coho_port.lef
export ADDITIONAL_LIBS = $(PORT_VIEW_DIR)/coho_port_SS.lib
else
export VERILOG_FILES     += $(sort $(wildcard $(COHO_ROOT)/rtl/port/*.sv))
export SYNTH_BLACKBOXES   = coho_port
export ADDITIONAL_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
endif

# Synthesis at the slow corner
# LVT comes first, so flops and clock buffers are LVT. RVT stays loaded because the
# clock-gate wrapper instantiates the RVT ICG.
export CORNER         = WC
export ASAP7_USE_VT   = LVT RVT
export ADDER_MAP_FILE =
export ABC_AREA      ?= 0
export SYNTH_HIERARCHICAL ?= 0
