# coho_sch top level: ORFS synthesis, then own floorplan, power grid and placement stages

COHO_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
KIT_DIR     := $(COHO_ROOT)/build/kit/asap7
KIT_STAMP   := $(KIT_DIR)/.kit_stamp
TOP_BUILD   ?= $(COHO_ROOT)/build/coho_sch
TOP_RESULTS := $(TOP_BUILD)/orfs/results/asap7/coho_sch/base
TOP_FLOW    := $(COHO_ROOT)/flow/coho_sch
TOP_CORES   := 3
TOP_RTL     ?= $(sort $(wildcard $(COHO_ROOT)/rtl/lib/*.sv)) $(sort $(wildcard $(COHO_ROOT)/rtl/top/*.sv))
PORT_VIEW_DIR ?= $(COHO_ROOT)/build/coho_port/abstract
PORT_VIEWS  := $(PORT_VIEW_DIR)/coho_port.lef $(PORT_VIEW_DIR)/coho_port_SS.lib $(PORT_VIEW_DIR)/coho_port_FF.lib

# Synthesis
# DONT_USE_CELLS goes on the command line because the platform sets it after the
# design's config. DFFHQx4 has no scan twin, so flops map to DFFHQN and swap to SDFH.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_FLOW)/config.mk COHO_ROOT=$(COHO_ROOT) \
	WORK_HOME=$(TOP_BUILD)/orfs NUM_CORES=$(TOP_CORES) \
	TOP_RTL="$(TOP_RTL)" PORT_VIEW_DIR=$(PORT_VIEW_DIR) DONT_USE_CELLS="$(TOP_DONT_USE)"

$(TOP_RESULTS)/1_synth.odb: $(KIT_STAMP) $(TOP_RTL) $(PORT_VIEWS) $(TOP_FLOW)/config.mk $(COHO_ROOT)/flow/sdc/coho_sch.sdc
	TMPDIR=/tmp $(TOP_ORFS) synth

# The netlist alone needs no partition abstract, for early sign-off before it exists
$(TOP_RESULTS)/1_2_yosys.v: $(KIT_STAMP) $(TOP_RTL) $(TOP_FLOW)/config.mk $(COHO_ROOT)/flow/sdc/coho_sch.sdc
	TMPDIR=/tmp $(TOP_ORFS) $@

.PHONY: top-synth top-netlist
top-synth: $(TOP_RESULTS)/1_synth.odb
top-netlist: $(TOP_RESULTS)/1_2_yosys.v

# Own stages
# The stages read the sign-off constraints of the functional mode. Placement
# lifts the test pins' case analysis only while it buffers their nets.
define top_stage
	mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	cd $(TOP_BUILD) && COHO_ROOT=$(COHO_ROOT) PLATFORM_DIR=$(KIT_DIR) NUM_CORES=$(TOP_CORES) \
	  FLOW_SDC=$(COHO_ROOT)/flow/sdc/coho_sch.sdc FLOW_TEST_PINS_FREE=$(2) PORT_VIEW_DIR=$(PORT_VIEW_DIR) \
	  TOP_BUILD=$(TOP_BUILD) STAGE_IN=$< STAGE_OUT=$@ \
	  openroad -no_init -no_splash -threads $(TOP_CORES) -exit $(TOP_FLOW)/$(1).tcl \
	  > $(TOP_BUILD)/logs/$(1).log 2>&1 || { tail -30 $(TOP_BUILD)/logs/$(1).log; exit 1; }
	grep -E '^(floorplan|pdn|place|scan|wrote|WNS|TNS|cells)' $(TOP_BUILD)/logs/$(1).log || true
endef

TOP_SETUP := $(COHO_ROOT)/flow/sdc/coho_sch.sdc $(COHO_ROOT)/flow/common/setup.tcl $(TOP_FLOW)/port_views.tcl

$(COHO_ROOT)/doc/pin_order.csv: $(COHO_ROOT)/doc/interface.rst $(COHO_ROOT)/scripts/pin_order.tcl
	tclsh $(COHO_ROOT)/scripts/pin_order.tcl $< $@

$(TOP_BUILD)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_FLOW)/floorplan.tcl $(COHO_ROOT)/doc/pin_order.csv $(TOP_SETUP)
	$(call top_stage,floorplan,0)

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/2_floorplan.odb $(TOP_FLOW)/pdn.tcl
	$(call top_stage,pdn,0)

$(TOP_BUILD)/4_scan.odb: $(TOP_BUILD)/3_pdn.odb $(TOP_FLOW)/scan.tcl $(COHO_ROOT)/flow/common/scan_swap.tcl
	$(call top_stage,scan,0)

$(TOP_BUILD)/5_place.odb: $(TOP_BUILD)/4_scan.odb $(TOP_FLOW)/place.tcl
	$(call top_stage,place,0)

$(TOP_BUILD)/reports/place_summary.txt: $(TOP_BUILD)/5_place.odb $(TOP_FLOW)/report.tcl
	$(call top_stage,report,0)
	grep -h -E '^(WNS|TNS|cells|slvt)' $(TOP_BUILD)/logs/report.log > $@

.PHONY: top-floorplan top-pdn top-scan top-place top-report top-check top-pins
top-pins: $(COHO_ROOT)/doc/pin_order.csv
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-pdn: $(TOP_BUILD)/3_pdn.odb
top-scan: $(TOP_BUILD)/4_scan.odb
top-place: $(TOP_BUILD)/5_place.odb
top-report: $(TOP_BUILD)/reports/place_summary.txt

# Floorplan and flow settings held to the specification's targets
top-check: $(TOP_BUILD)/5_place.odb
	cd $(TOP_BUILD) && COHO_ROOT=$(COHO_ROOT) CHECK_DB=$< \
	  openroad -no_init -no_splash -threads 1 -exit $(COHO_ROOT)/scripts/check_floorplan_top.tcl
