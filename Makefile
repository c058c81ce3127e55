# Coho-SCH: models, benches, flows and checks

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SIGNOFF_CORES ?= 4

# Stages rerun on content, not dates
ifeq ($(filter content-dates,$(MAKECMDGOALS)),)
  $(shell $(ROOT)/scripts/content_dates.sh)
endif

include $(ROOT)/flow/coho_port.mk
include $(ROOT)/flow/coho_sch.mk
include $(ROOT)/flow/bench.mk
include $(ROOT)/flow/checks.mk
include $(ROOT)/flow/handoff.mk

.DEFAULT_GOAL := help

.PHONY: help
help:
	@echo "make model     Murphi models of record ownership and the pipeline (outside CI)"
	@echo "make bench     signoff lock, design and bench at both levels"
	@echo "make ci        everything CI runs"
	@echo "make port-place top-place   flows through placement"

# Models
.PHONY: model
model:
	$(MAKE) -C $(ROOT)/model/murphi model

# Benches through signoff, each in its own folder
.PHONY: bench bench-port bench-sch
bench: bench-port bench-sch

bench-port:
	signoff run signoff/coho_port.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench_coho_port

bench-sch:
	signoff run signoff/coho_sch.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench_coho_sch

# The top reads the partition views that the abstract stage writes, unless it
# is pointed at other views (PORT_VIEW_DIR)
$(addprefix $(PORT_ABSTRACT)/,coho_port.lef coho_port_SS.lib coho_port_FF.lib coho_port_TT.lib): $(PORT_ABSTRACT)/READY ;

# Early sign-off: the partition on its placed database, the top on its netlist
.PHONY: early-port early-sch
early-port: $(PORT_BUILD)/5_1_global_place.odb
	signoff run signoff/coho_port.toml --early $< -j $(SIGNOFF_CORES) --out build/signoff/early_coho_port

# The top's early netlist is synthesized against partition views written from
# the partition's global placement, in a build folder of its own, so that CI
# needs no routed partition.
PORT_EARLY_VIEWS := $(PORT_BUILD)/abstract_early
TOP_EARLY_BUILD  := $(ROOT)/build/coho_sch_early

$(PORT_EARLY_VIEWS)/READY: $(PORT_BUILD)/5_1_global_place.odb $(PORT_FLOW)/abstract.tcl
	mkdir -p $(PORT_EARLY_VIEWS) $(PORT_BUILD)/logs
	for corner in ss ff tt; do \
	  COHO_ROOT=$(ROOT) PLATFORM_DIR=$(KIT_DIR) NUM_CORES=$(PORT_CORES) FLOW_SDC=$(ROOT)/flow/sdc/coho_port.sdc WRITE_TIMING_VIEW=1 \
	  FLOW_CORNERS=$$corner STAGE_IN=$< ABSTRACT_DIR=$(PORT_EARLY_VIEWS) \
	  openroad -no_init -no_splash -threads $(PORT_CORES) -exit $(PORT_FLOW)/abstract.tcl \
	    > $(PORT_BUILD)/logs/abstract_early_$$corner.log 2>&1 || { tail -20 $(PORT_BUILD)/logs/abstract_early_$$corner.log; exit 1; }; \
	done
	echo "coho_port views from global placement, for early sign-off of the top" > $@

early-sch: $(PORT_EARLY_VIEWS)/READY
	$(MAKE) --no-print-directory top-netlist TOP_BUILD=$(TOP_EARLY_BUILD) PORT_VIEW_DIR=$(PORT_EARLY_VIEWS) \
	  TOP_PLACE_VIEW_DIR=$(PORT_EARLY_VIEWS)
	signoff run signoff/coho_sch.toml -D views=abstract_early --early $(TOP_EARLY_BUILD)/orfs/results/asap7/coho_sch/base/1_2_yosys.v \
	  -j $(SIGNOFF_CORES) --out build/signoff/early_coho_sch

# CI
# The steps run in three lanes side by side, each lane in order, since the
# partition's placement feeds every step of the first. Logs are printed
# afterwards, in the order of CI_STEPS.
CI_LANES := "ci-place port-check-cases early-port early-sch" \
            "mutants-port BENCH_CORES=6" \
            "bench-port bench-sch coverage-sch check-xprop check-reset-data"
CI_STEPS := ci-place port-check-cases early-port early-sch mutants-port bench-port bench-sch coverage-sch check-xprop check-reset-data
CI_OUT   := $(ROOT)/build/ci

.PHONY: ci
ci:
	@rm -rf $(CI_OUT); mkdir -p $(CI_OUT); \
	$(MAKE) --no-print-directory $(KIT_STAMP) > $(CI_OUT)/kit.log 2>&1 || { cat $(CI_OUT)/kit.log; exit 1; }; \
	for lane in $(CI_LANES); do \
	  ( settings=$$(printf '%s\n' $$lane | grep = || true); \
	    for step in $$(printf '%s\n' $$lane | grep -v =); do \
	      start=$$(date +%s); \
	      if $(MAKE) --no-print-directory $$step $$settings > $(CI_OUT)/$$step.log 2>&1; then result=passed; else result=FAILED; fi; \
	      echo "$$result $$(( $$(date +%s) - start ))" > $(CI_OUT)/$$step.result; \
	    done ) & \
	done; \
	wait; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  cat $(CI_OUT)/$$step.log; \
	  read result seconds < $(CI_OUT)/$$step.result || { result=FAILED; seconds=0; }; \
	  echo "--- $$step $$result in $$seconds s"; \
	  if [ "$$result" = passed ]; then passed=$$((passed+1)); else failed=$$((failed+1)); fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
