# coho_port partition: kit, synthesis, own stages through placement, abstract and CI

COHO_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
KIT_DIR      := $(COHO_ROOT)/build/kit/asap7
KIT_STAMP    := $(KIT_DIR)/.kit_stamp
PORT_BUILD   ?= $(COHO_ROOT)/build/coho_port
PORT_RESULTS := $(PORT_BUILD)/orfs/results/asap7/coho_port/base
PORT_FLOW    := $(COHO_ROOT)/flow/coho_port
PORT_CORES   := 4
PORT_RTL     ?= $(sort $(wildcard $(COHO_ROOT)/rtl/lib/*.sv)) $(sort $(wildcard $(COHO_ROOT)/rtl/port/*.sv))

# Kit
$(KIT_STAMP): $(COHO_ROOT)/scripts/kit_setup.sh
	$(COHO_ROOT)/scripts/kit_setup.sh

.PHONY: kit
kit: $(KIT_STAMP)

# Synthesis
# DONT_USE_CELLS goes on the command line because the platform sets it after the
# design's config. DFFHQx4 has no scan twin, so flops map to DFFHQN and swap to SDFH.
PORT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
PORT_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PORT_FLOW)/config.mk COHO_ROOT=$(COHO_ROOT) \
	WORK_HOME=$(PORT_BUILD)/orfs NUM_CORES=$(PORT_CORES) \
	PORT_RTL="$(PORT_RTL)" DONT_USE_CELLS="$(PORT_DONT_USE)"

$(PORT_RESULTS)/1_synth.odb: $(KIT_STAMP) $(PORT_RTL) $(PORT_FLOW)/config.mk $(COHO_ROOT)/flow/sdc/coho_port.sdc
	TMPDIR=/tmp $(PORT_ORFS) synth

.PHONY: port-synth
port-synth: $(PORT_RESULTS)/1_synth.odb

# Own stages
# The flow times functional mode, in which the scan flops' SI checks stay timed.
define port_stage
	mkdir -p $(PORT_BUILD)/logs
	cd $(PORT_BUILD) && COHO_ROOT=$(COHO_ROOT) PLATFORM_DIR=$(KIT_DIR) NUM_CORES=$(PORT_CORES) \
	  FLOW_SDC=$(COHO_ROOT)/flow/sdc/coho_port.sdc $(2) \
	  GPL_TIMING_DRIVEN=$(GPL_TIMING_DRIVEN) REPAIR_TIMING_ARGS="$(REPAIR_TIMING_ARGS)" \
	  PORT_BUILD=$(PORT_BUILD) STAGE_IN=$< STAGE_OUT=$@ \
	  openroad -no_init -no_splash -threads $(PORT_CORES) -exit $(PORT_FLOW)/$(1).tcl \
	  > $(PORT_BUILD)/logs/$(1).log 2>&1 || { tail -30 $(PORT_BUILD)/logs/$(1).log; exit 1; }
	grep -E '^(cells|macro|wrote|WNS|TNS|utilization|scan|taps)' $(PORT_BUILD)/logs/$(1).log || true
endef

GPL_TIMING_DRIVEN ?= 1
REPAIR_TIMING_ARGS ?=

PORT_SDC := $(COHO_ROOT)/flow/sdc/coho_port.sdc $(COHO_ROOT)/flow/common/setup.tcl

$(PORT_BUILD)/2_floorplan.odb: $(PORT_RESULTS)/1_synth.odb $(PORT_FLOW)/floorplan.tcl $(PORT_SDC)
	$(call port_stage,floorplan,PORT_CORE_SIZE="$(PORT_CORE_SIZE)")

$(PORT_BUILD)/3_pdn.odb: $(PORT_BUILD)/2_floorplan.odb $(PORT_FLOW)/pdn.tcl
	$(call port_stage,pdn)

$(PORT_BUILD)/4_scan.odb: $(PORT_BUILD)/3_pdn.odb $(PORT_FLOW)/scan.tcl $(COHO_ROOT)/flow/common/scan_swap.tcl
	$(call port_stage,scan)

$(PORT_BUILD)/5_1_global_place.odb: $(PORT_BUILD)/4_scan.odb $(PORT_FLOW)/global_place.tcl
	$(call port_stage,global_place)

$(PORT_BUILD)/5_place.odb: $(PORT_BUILD)/5_1_global_place.odb $(PORT_FLOW)/place.tcl
	$(call port_stage,place)

.PHONY: port-floorplan port-pdn port-scan port-global-place port-place
port-floorplan: $(PORT_BUILD)/2_floorplan.odb
port-pdn: $(PORT_BUILD)/3_pdn.odb
port-scan: $(PORT_BUILD)/4_scan.odb
port-global-place: $(PORT_BUILD)/5_1_global_place.odb
port-place: $(PORT_BUILD)/5_place.odb

# CI: synthesis through global placement, then the gate on constraints, macros
# and supplies, in both modes
PORT_CI_SDC := coho_port coho_port_scan

define port_ci_check
	cd $(PORT_BUILD) && COHO_ROOT=$(COHO_ROOT) PLATFORM_DIR=$(KIT_DIR) NUM_CORES=$(PORT_CORES) \
	  CI_DB=$(1) CI_SDC=$(2) CI_REPORT=$(PORT_BUILD)/reports/ci_$(3).check_setup $(4) \
	  openroad -no_init -no_splash -threads $(PORT_CORES) -exit $(PORT_FLOW)/ci_checks.tcl \
	  > $(PORT_BUILD)/logs/ci_$(3).log 2>&1; status=$$?; grep '^CI ' $(PORT_BUILD)/logs/ci_$(3).log; \
	  grep -q '^CI PASS' $(PORT_BUILD)/logs/ci_$(3).log && [ $$status -eq 0 ]
endef

.PHONY: ci-place
ci-place: $(PORT_BUILD)/5_1_global_place.odb $(PORT_FLOW)/ci_checks.tcl
	mkdir -p $(PORT_BUILD)/reports
	$(call port_ci_check,$<,$(COHO_ROOT)/flow/sdc/coho_port.sdc,func)
	$(call port_ci_check,$<,$(COHO_ROOT)/flow/sdc/coho_port_scan.sdc,scan_shift,CI_GATED_CLOCKS_UNTIMED=1)
	$(COHO_ROOT)/scripts/check_withdrawn.sh $(PORT_RESULTS)/1_2_yosys.v $<

# Abstract for the top
# Each corner is written in a session of its own, because with several corners
# loaded every view gets the slow clock-to-output. The SDC leaves out the port
# drivers (WRITE_TIMING_VIEW=1), whose delay write_timing_model would add to every arc.
PORT_ABSTRACT := $(PORT_BUILD)/abstract

$(PORT_ABSTRACT)/READY: $(PORT_BUILD)/5_place.odb $(PORT_FLOW)/abstract.tcl
	rm -f $@
	mkdir -p $(PORT_ABSTRACT) $(PORT_BUILD)/logs
	for corner in ss ff tt; do \
	  COHO_ROOT=$(COHO_ROOT) PLATFORM_DIR=$(KIT_DIR) NUM_CORES=$(PORT_CORES) \
	  FLOW_SDC=$(COHO_ROOT)/flow/sdc/coho_port.sdc WRITE_TIMING_VIEW=1 \
	  FLOW_CORNERS=$$corner STAGE_IN=$< ABSTRACT_DIR=$(PORT_ABSTRACT) \
	  openroad -no_init -no_splash -threads $(PORT_CORES) -exit $(PORT_FLOW)/abstract.tcl \
	    > $(PORT_BUILD)/logs/abstract_$$corner.log 2>&1 || exit 1; \
	done
	$(COHO_ROOT)/scripts/check_withdrawn.sh $(PORT_ABSTRACT)/coho_port.lef $(PORT_ABSTRACT)/coho_port_*.lib
	echo "coho_port abstract from $(notdir $<)" > $@

.PHONY: port-abstract
port-abstract: $(PORT_ABSTRACT)/READY

# Floorplan and scan targets on the placed partition
.PHONY: port-check-floorplan
port-check-floorplan: $(PORT_BUILD)/5_place.odb
	CHECK_DB=$< openroad -no_init -no_splash -exit $(COHO_ROOT)/scripts/check_floorplan.tcl \
	  > $(PORT_BUILD)/logs/check_floorplan.log 2>&1; status=$$?; \
	  grep -E '^(note|CHECK)' $(PORT_BUILD)/logs/check_floorplan.log; \
	  grep -q '^CHECK PASS' $(PORT_BUILD)/logs/check_floorplan.log && [ $$status -eq 0 ]

# Each check must fail on its bad input from tests/cases
PORT_CASES := $(PORT_BUILD)/cases

.PHONY: port-check-cases
port-check-cases: $(PORT_BUILD)/5_1_global_place.odb
	mkdir -p $(PORT_CASES)
	! $(COHO_ROOT)/scripts/check_withdrawn.sh $(COHO_ROOT)/tests/cases/withdrawn_macro_ref.def
	GOOD_DB=$< BAD_DB=$(PORT_CASES)/bad_partition.odb \
	  openroad -no_init -no_splash -exit $(COHO_ROOT)/tests/cases/bad_partition.tcl > $(PORT_CASES)/bad_partition.log 2>&1
	! ( $(call port_ci_check,$<,$(COHO_ROOT)/tests/cases/unmatched_port.sdc,case_unmatched) )
	! ( $(call port_ci_check,$<,$(COHO_ROOT)/tests/cases/clock_only.sdc,case_unconstrained) )
	! ( $(call port_ci_check,$(PORT_CASES)/bad_partition.odb,$(COHO_ROOT)/flow/sdc/coho_port.sdc,case_placement) )
	! CHECK_DB=$(PORT_CASES)/bad_partition.odb openroad -no_init -no_splash -exit \
	  $(COHO_ROOT)/scripts/check_floorplan.tcl > $(PORT_CASES)/check_floorplan.log 2>&1
	grep '^CHECK FAIL' $(PORT_CASES)/check_floorplan.log
	@echo "every check failed on its bad input"
