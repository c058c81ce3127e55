# coho_port partition: kit, synthesis, own stages through placement, abstract and CI

COHO_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
KIT_DIR      := $(COHO_ROOT)/build/kit/asap7
KIT_STAMP    := $(KIT_DIR)/.kit_stamp
PORT_BUILD   ?= $(COHO_ROOT)/build/coho_port
PORT_RESULTS := $(PORT_BUILD)/orfs/results/asap7/coho_port/base
PORT_FLOW    := $(COHO_ROOT)/flow/coho_port
PORT_CORES   ?= 4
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

$(PORT_RESULTS)/1_synth.odb: $(KIT_STAMP) $(PORT_RTL) $(PORT_FLOW)/config.mk $(PORT_FLOW)/synth.sdc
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
	  PORT_BUILD=$(PORT_BUILD) PORT_DONT_USE="$(PORT_DONT_USE)" PORT_HOLD_MARGIN=$(PORT_HOLD_MARGIN) \
	  PAD_SITES=$(PORT_PAD_SITES) STAGE_IN=$< STAGE_OUT=$@ \
	  openroad -no_init -no_splash -threads $(PORT_CORES) -exit $(PORT_FLOW)/$(1).tcl \
	  > $(PORT_BUILD)/logs/$(1).log 2>&1 || { tail -30 $(PORT_BUILD)/logs/$(1).log; exit 1; }
	grep -E '^(cells|macro|wrote|WNS|TNS|utilization|scan|taps)' $(PORT_BUILD)/logs/$(1).log || true
endef

GPL_TIMING_DRIVEN ?= 1
REPAIR_TIMING_ARGS ?=
PORT_HOLD_MARGIN ?= 10
PORT_MAX_FANOUT ?= 48
PORT_PAD_SITES ?= 1

PORT_SDC := $(COHO_ROOT)/flow/sdc/coho_port.sdc $(COHO_ROOT)/flow/common/setup.tcl
PORT_REPORT := $(COHO_ROOT)/flow/common/report.tcl

# The partition outline, fixed at RTL freeze from the first placed area at 53%
PORT_CORE_SIZE ?= 159.840 126.630

$(PORT_BUILD)/2_floorplan.odb: $(PORT_RESULTS)/1_synth.odb $(PORT_FLOW)/floorplan.tcl $(PORT_SDC)
	$(call port_stage,floorplan,PORT_CORE_SIZE="$(PORT_CORE_SIZE)")

$(PORT_BUILD)/3_pdn.odb: $(PORT_BUILD)/2_floorplan.odb $(PORT_FLOW)/pdn.tcl
	$(call port_stage,pdn)

$(PORT_BUILD)/4_scan.odb: $(PORT_BUILD)/3_pdn.odb $(PORT_FLOW)/scan.tcl $(COHO_ROOT)/flow/common/scan_swap.tcl
	$(call port_stage,scan)

$(PORT_BUILD)/5_1_global_place.odb: $(PORT_BUILD)/4_scan.odb $(PORT_FLOW)/global_place.tcl
	$(call port_stage,global_place)

# The fanout limit splits the prefetch's wide selects where they are placed
$(PORT_BUILD)/5_place.odb: $(PORT_BUILD)/5_1_global_place.odb $(PORT_FLOW)/place.tcl
	$(call port_stage,place,MAX_FANOUT=$(PORT_MAX_FANOUT))

# Clock tree and repair at SS and FF, both corners in one session
$(PORT_BUILD)/6_cts.odb: $(PORT_BUILD)/5_place.odb $(PORT_FLOW)/cts.tcl $(PORT_REPORT)
	$(call port_stage,cts,FLOW_CORNERS="ss ff")

# Global route with repair on routed parasitics; the log gives the overflow
$(PORT_BUILD)/7_1_grt.odb: $(PORT_BUILD)/6_cts.odb $(PORT_FLOW)/global_route.tcl $(PORT_FLOW)/port_skew.tcl \
	$(COHO_ROOT)/flow/common/clock_nets.tcl
	$(call port_stage,global_route,FLOW_CORNERS="ss ff")
	grep -E 'Total|overflow' $(PORT_BUILD)/logs/global_route.log | tail -4

$(PORT_BUILD)/7_2_route.odb: $(PORT_BUILD)/7_1_grt.odb $(PORT_FLOW)/detailed_route.tcl
	$(call port_stage,detailed_route)
	grep -E 'Number of violations|DRT-0198|Total wire' $(PORT_BUILD)/logs/detailed_route.log | tail -3

$(PORT_BUILD)/7_3_fill.odb: $(PORT_BUILD)/7_2_route.odb $(PORT_FLOW)/fill.tcl
	$(call port_stage,fill)

# Final views: database, DEF, netlist and SPEF by corner (final.tcl), then the GDS
# with the kit's cells, the SDC of each mode and the abstract for the top. They
# are written from the filled database first and again if the ECO changed it.
# Each abstract corner is written in a session of its own, because with several
# corners loaded every view gets the slow clock-to-output. The SDC leaves out the
# port drivers (WRITE_TIMING_VIEW=1), whose delay write_timing_model would add to
# every arc. The register files have no layout in the kit.
PORT_FINAL    := $(PORT_BUILD)/final
PORT_ABSTRACT := $(PORT_BUILD)/abstract
PORT_GDS_FILES := $(foreach vt,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PORT_LEF_FILES := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(KIT_DIR)/lef/fakeregfile_128x64.lef
PORT_VIEW_SCRIPTS := $(PORT_FLOW)/final.tcl $(PORT_FLOW)/mode_sdc.tcl $(PORT_FLOW)/abstract.tcl

define port_views
	rm -f $(PORT_FINAL)/READY $(PORT_ABSTRACT)/READY
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_DIR)/KLayout/asap7.lyt \
	  --output $(PORT_FINAL)/klayout.lyt --lef-files $(PORT_LEF_FILES) --reference-dir $(PORT_FINAL)
	cd $(PORT_FINAL) && GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz -rd design_name=coho_port \
	  -rd in_def=$(PORT_FINAL)/coho_port.def -rd in_files="$(PORT_GDS_FILES)" -rd seal_file="" \
	  -rd out_file=$(PORT_FINAL)/coho_port.gds -rd tech_file=$(PORT_FINAL)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(PORT_BUILD)/logs/gds.log 2>&1 || { tail -20 $(PORT_BUILD)/logs/gds.log; exit 1; }
	for mode in func scan_shift; do \
	  sdc=$(COHO_ROOT)/flow/sdc/coho_port.sdc; [ $$mode = func ] || sdc=$(COHO_ROOT)/flow/sdc/coho_port_scan.sdc; \
	  COHO_ROOT=$(COHO_ROOT) PLATFORM_DIR=$(KIT_DIR) NUM_CORES=$(PORT_CORES) FLOW_CORNERS=ss \
	  FLOW_SDC=$$sdc VIEW_DIR=$(PORT_FINAL) SDC_OUT=$(PORT_FINAL)/coho_port_$$mode.sdc \
	  openroad -no_init -no_splash -threads $(PORT_CORES) -exit $(PORT_FLOW)/mode_sdc.tcl \
	    > $(PORT_BUILD)/logs/sdc_$$mode.log 2>&1 || exit 1; \
	done
	mkdir -p $(PORT_ABSTRACT)
	for corner in ss ff tt; do \
	  COHO_ROOT=$(COHO_ROOT) PLATFORM_DIR=$(KIT_DIR) NUM_CORES=$(PORT_CORES) \
	  FLOW_SDC=$(COHO_ROOT)/flow/sdc/coho_port.sdc WRITE_TIMING_VIEW=1 \
	  FLOW_CORNERS=$$corner VIEW_DIR=$(PORT_FINAL) ABSTRACT_DIR=$(PORT_ABSTRACT) \
	  openroad -no_init -no_splash -threads $(PORT_CORES) -exit $(PORT_FLOW)/abstract.tcl \
	    > $(PORT_BUILD)/logs/abstract_$$corner.log 2>&1 || exit 1; \
	done
	$(COHO_ROOT)/scripts/check_withdrawn.sh $(PORT_ABSTRACT)/coho_port.lef $(PORT_ABSTRACT)/coho_port_*.lib
	echo "coho_port final views from $(1)" > $(PORT_FINAL)/READY
	echo "coho_port abstract from the final database ($(1)), extracted, SS FF TT in sessions of their own" > $(PORT_ABSTRACT)/READY
endef

$(PORT_BUILD)/8_final.odb: $(PORT_BUILD)/7_3_fill.odb $(PORT_VIEW_SCRIPTS)
	$(call port_stage,final,FLOW_CORNERS="ss ff" VIEW_DIR=$(PORT_FINAL) REPORT_NAME=final)
	$(call port_views,8_final.odb)

# SPEF of a routed database for its ECO, extracted in a session of its own
define extract_spef
	mkdir -p $(1)/logs
	cd $(1) && PLATFORM_DIR=$(KIT_DIR) STAGE_IN=$< SPEF_DIR=$(1)/eco_spef \
	  openroad -no_init -no_splash -threads $(2) -exit $(COHO_ROOT)/flow/common/extract.tcl \
	  > $(1)/logs/eco_extract.log 2>&1 || { tail -20 $(1)/logs/eco_extract.log; exit 1; }
endef

# ECO rounds on the routed database for what extraction still shows
# A round's reroute moves some clock and signal wires, so the next round takes
# what the one before left, and the last two repair setup with a 3 ps margin.
# The last round inserts no clock buffer and so repairs the hold that the
# earlier rounds' clock buffers leave once routed. A clean database passes
# through a round unchanged. The views are written again only when a round
# changed the database.
define port_eco_round
	mkdir -p $(PORT_BUILD)/logs
	rm -f $(2).reroute.odb $(2).reroute_in.odb
	cd $(PORT_BUILD) && PLATFORM_DIR=$(KIT_DIR) STAGE_IN=$(1) SPEF_DIR=$(PORT_BUILD)/eco_spef \
	  openroad -no_init -no_splash -threads $(PORT_CORES) -exit $(COHO_ROOT)/flow/common/extract.tcl \
	  > $(PORT_BUILD)/logs/eco_extract_$(3).log 2>&1 || { tail -20 $(PORT_BUILD)/logs/eco_extract_$(3).log; exit 1; }
	cd $(PORT_BUILD) && COHO_ROOT=$(COHO_ROOT) PLATFORM_DIR=$(KIT_DIR) NUM_CORES=$(PORT_CORES) \
	  FLOW_SDC=$(COHO_ROOT)/flow/sdc/coho_port.sdc FLOW_CORNERS="ss ff" SPEF_DIR=$(PORT_BUILD)/eco_spef \
	  PORT_BUILD=$(PORT_BUILD) PORT_DONT_USE="$(PORT_DONT_USE)" PORT_HOLD_MARGIN=$(PORT_HOLD_MARGIN) \
	  PAD_SITES=$(PORT_PAD_SITES) STAGE_IN=$(1) STAGE_OUT=$(2) ECO_ROUND=$(3) ECO_SETUP_MARGIN=$(4) \
	  ECO_CLOCK_BUFFERS=$(or $(5),1) \
	  openroad -no_init -no_splash -threads $(PORT_CORES) -exit $(PORT_FLOW)/eco.tcl \
	  > $(PORT_BUILD)/logs/eco_$(3).log 2>&1 || { tail -30 $(PORT_BUILD)/logs/eco_$(3).log; exit 1; }
	grep -E '^(eco|strap_buffers):' $(PORT_BUILD)/logs/eco_$(3).log || true
	attempt=0; \
	while [ -f $(2).reroute.odb ]; do \
	  attempt=$$((attempt + 1)); \
	  [ $$attempt -le 4 ] || { echo "eco: round $(3) not routed in 4 sessions"; exit 1; }; \
	  mv $(2).reroute.odb $(2).reroute_in.odb; \
	  log=$(PORT_BUILD)/logs/eco_$(3)_reroute_$$attempt.log; \
	  ( cd $(PORT_BUILD) && COHO_ROOT=$(COHO_ROOT) PLATFORM_DIR=$(KIT_DIR) NUM_CORES=$(PORT_CORES) \
	    PORT_BUILD=$(PORT_BUILD) STAGE_IN=$(2).reroute_in.odb STAGE_OUT=$(2) REROUTE_ATTEMPT=$$attempt REROUTE_LOG=$$log \
	    openroad -no_init -no_splash -threads $(PORT_CORES) -exit $(PORT_FLOW)/eco_reroute.tcl \
	    > $$log 2>&1 ) || { tail -30 $$log; exit 1; }; \
	  grep -E '^eco:' $$log; \
	done; \
	rm -f $(2).reroute_in.odb
endef

PORT_ECO_SCRIPTS := $(PORT_FLOW)/eco.tcl $(PORT_FLOW)/strap_buffers.tcl $(COHO_ROOT)/flow/common/extract.tcl \
	$(COHO_ROOT)/flow/common/eco_route.tcl $(PORT_FLOW)/eco_finish.tcl $(PORT_FLOW)/eco_reroute.tcl \
	$(COHO_ROOT)/flow/common/wire_slew.tcl $(PORT_FLOW)/port_skew.tcl $(COHO_ROOT)/flow/common/clock_nets.tcl

$(PORT_BUILD)/9_1_eco.odb: $(PORT_BUILD)/8_final.odb $(PORT_ECO_SCRIPTS)
	$(call port_eco_round,$<,$@,1,0)

$(PORT_BUILD)/9_2_eco.odb: $(PORT_BUILD)/9_1_eco.odb $(PORT_ECO_SCRIPTS)
	$(call port_eco_round,$<,$@,2,0)

$(PORT_BUILD)/9_3_eco.odb: $(PORT_BUILD)/9_2_eco.odb $(PORT_ECO_SCRIPTS)
	$(call port_eco_round,$<,$@,3,3)

PORT_ECO_LOGS := $(foreach round,1 2 3 4,$(PORT_BUILD)/logs/eco_$(round).log)

$(PORT_BUILD)/9_eco.odb: $(PORT_BUILD)/9_3_eco.odb $(PORT_ECO_SCRIPTS)
	$(call port_eco_round,$<,$@,4,3,0)
	if [ $$(grep -l '^eco: nothing to repair' $(PORT_ECO_LOGS) | wc -l) -eq 4 ]; then \
	  touch $(PORT_FINAL)/READY $(PORT_ABSTRACT)/READY; \
	else \
	  cd $(PORT_BUILD) && COHO_ROOT=$(COHO_ROOT) PLATFORM_DIR=$(KIT_DIR) NUM_CORES=$(PORT_CORES) \
	    FLOW_SDC=$(COHO_ROOT)/flow/sdc/coho_port.sdc FLOW_CORNERS="ss ff" PORT_BUILD=$(PORT_BUILD) \
	    STAGE_IN=$@ STAGE_OUT=$@ VIEW_DIR=$(PORT_FINAL) REPORT_NAME=eco_final \
	    openroad -no_init -no_splash -threads $(PORT_CORES) -exit $(PORT_FLOW)/final.tcl \
	    > $(PORT_BUILD)/logs/eco_final.log 2>&1 || { tail -30 $(PORT_BUILD)/logs/eco_final.log; exit 1; }; \
	  grep -E '^(WNS|TNS|hold|cells|SLVT|utilization|port registers)' $(PORT_BUILD)/logs/eco_final.log; \
	fi
	if [ $$(grep -l '^eco: nothing to repair' $(PORT_ECO_LOGS) | wc -l) -ne 4 ]; then \
	  $(MAKE) -C $(COHO_ROOT) -f $(firstword $(MAKEFILE_LIST)) port-views-after-eco; \
	fi

# The views again after a repairing ECO
.PHONY: port-views-after-eco
port-views-after-eco:
	$(call port_views,9_eco.odb)

$(PORT_FINAL)/READY $(PORT_ABSTRACT)/READY: $(PORT_BUILD)/9_eco.odb ;

.PHONY: port-floorplan port-pdn port-scan port-global-place port-place port-cts port-grt port-route port-eco
port-floorplan: $(PORT_BUILD)/2_floorplan.odb
port-pdn: $(PORT_BUILD)/3_pdn.odb
port-scan: $(PORT_BUILD)/4_scan.odb
port-global-place: $(PORT_BUILD)/5_1_global_place.odb
port-place: $(PORT_BUILD)/5_place.odb
port-cts: $(PORT_BUILD)/6_cts.odb
port-grt: $(PORT_BUILD)/7_1_grt.odb
port-route: $(PORT_BUILD)/7_2_route.odb
port-eco: $(PORT_BUILD)/9_eco.odb

# Final views and abstract
.PHONY: port-final
port-final: $(PORT_FINAL)/READY $(PORT_ABSTRACT)/READY

# CI: synthesis through global placement, then the gate on constraints, macros
# and supplies, in both modes
define port_ci_check
	cd $(PORT_BUILD) && COHO_ROOT=$(COHO_ROOT) PLATFORM_DIR=$(KIT_DIR) NUM_CORES=$(PORT_CORES) \
	  CI_DB=$(1) CI_SDC=$(2) CI_REPORT=$(PORT_BUILD)/reports/ci_$(3).check_setup $(4) \
	  openroad -no_init -no_splash -threads $(PORT_CORES) -exit $(PORT_FLOW)/ci_checks.tcl \
	  > $(PORT_BUILD)/logs/ci_$(3).log 2>&1; status=$$?; grep '^CI ' $(PORT_BUILD)/logs/ci_$(3).log; \
	  grep -q '^CI PASS' $(PORT_BUILD)/logs/ci_$(3).log && [ $$status -eq 0 ]
endef

# The floorplan check passes when its findings are exactly the partition's listed
# misses (unmet targets of the specification, each with its reason in the list)
PORT_MISSES    := $(COHO_ROOT)/scripts/checks/listed_misses.sh
PORT_MISS_LIST := $(PORT_FLOW)/listed_misses.txt

# Global placement without timing weights keeps the run near 15 minutes at 4 cores
# (35 minutes with them at 70,000 cells); CI judges constraints and structure, not slack.
.PHONY: ci-place
ci-place: GPL_TIMING_DRIVEN = 0
ci-place: $(PORT_BUILD)/5_1_global_place.odb $(PORT_FLOW)/ci_checks.tcl
	mkdir -p $(PORT_BUILD)/reports
	$(call port_ci_check,$<,$(COHO_ROOT)/flow/sdc/coho_port.sdc,func)
	$(call port_ci_check,$<,$(COHO_ROOT)/flow/sdc/coho_port_scan.sdc,scan_shift,CI_GATED_CLOCKS_UNTIMED=1)
	$(COHO_ROOT)/scripts/check_withdrawn.sh $(PORT_RESULTS)/1_2_yosys.v $(wildcard $(KIT_DIR)/lef/*.lef) $<
	CHECK_DB=$< CHECK_GLOBAL_PLACEMENT=1 openroad -no_init -no_splash -exit $(COHO_ROOT)/scripts/check_floorplan.tcl \
	  > $(PORT_BUILD)/logs/check_floorplan_ci.log 2>&1; \
	  grep -E '^(note|CHECK)' $(PORT_BUILD)/logs/check_floorplan_ci.log; \
	  $(PORT_MISSES) $(PORT_BUILD)/logs/check_floorplan_ci.log $(PORT_MISS_LIST)

# Abstract for the top
.PHONY: port-abstract
port-abstract: $(PORT_ABSTRACT)/READY

# Full sign-off on the final views
.PHONY: port-signoff
port-signoff: $(PORT_FINAL)/READY $(PORT_ABSTRACT)/READY
	cd $(COHO_ROOT) && signoff run signoff/coho_port.toml -j $(PORT_CORES) --out build/signoff/port_signoff

# Floorplan and scan targets on the placed partition
.PHONY: port-check-floorplan
port-check-floorplan: $(PORT_BUILD)/5_place.odb
	CHECK_DB=$< openroad -no_init -no_splash -exit $(COHO_ROOT)/scripts/check_floorplan.tcl \
	  > $(PORT_BUILD)/logs/check_floorplan.log 2>&1; \
	  grep -E '^(note|CHECK)' $(PORT_BUILD)/logs/check_floorplan.log; \
	  $(PORT_MISSES) $(PORT_BUILD)/logs/check_floorplan.log $(PORT_MISS_LIST)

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
	! $(PORT_MISSES) $(PORT_CASES)/check_floorplan.log $(PORT_MISS_LIST)
	! $(PORT_MISSES) $(COHO_ROOT)/tests/cases/floorplan_unlisted.txt $(PORT_MISS_LIST)
	! $(PORT_MISSES) $(COHO_ROOT)/tests/cases/floorplan_miss_gone.txt $(PORT_MISS_LIST)
	! $(PORT_MISSES) $(COHO_ROOT)/tests/cases/floorplan_no_closing.txt $(PORT_MISS_LIST)
	@echo "every check failed on its bad input"
