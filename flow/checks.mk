# The project's own sign-off checks, their bad inputs, and make signoff

CHECKS_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_OUT    := $(CHECKS_ROOT)/build/checks
CHECKS_SCRIPT := $(CHECKS_ROOT)/scripts/checks
CHECKS_KIT    := $(CHECKS_ROOT)/build/kit/asap7
SIGNOFF_CORES ?= 4

# The databases that each level's sign-off configuration judges
checks_odb = $(CHECKS_ROOT)/$(shell $(CHECKS_SCRIPT)/config_path.sh $(CHECKS_ROOT)/signoff/$(1).toml odb)
CHECK_PORT_DB ?= $(call checks_odb,coho_port)
CHECK_TOP_DB  ?= $(call checks_odb,coho_sch)

# Flat timing reads the release run's final netlists and parasitics once both
# levels have them, else the flows' own final views, else the placed databases.
RELEASE_PORT := $(CHECKS_ROOT)/build/signoff/release_coho_port
RELEASE_TOP  := $(CHECKS_ROOT)/build/signoff/release_coho_sch
FLOW_PORT_FINAL := $(CHECKS_ROOT)/build/coho_port/final/coho_port.v
FLOW_TOP_FINAL  := $(CHECKS_ROOT)/build/coho_sch/8_final.v
ifneq ($(wildcard $(RELEASE_PORT)/layout/final.v),)
ifneq ($(wildcard $(RELEASE_TOP)/layout/final.v),)
FLAT_LEVELS ?= $(RELEASE_PORT) $(RELEASE_TOP)
endif
endif
ifneq ($(wildcard $(FLOW_PORT_FINAL)),)
ifneq ($(wildcard $(FLOW_TOP_FINAL)),)
FLAT_LEVELS ?= $(FLOW_PORT_FINAL) $(FLOW_TOP_FINAL)
endif
endif
FLAT_LEVELS ?= $(CHECK_PORT_DB) $(CHECK_TOP_DB)

# Scan shift through every chain
# The top's run takes the partition's chains from a trace of its database and
# shifts through each copy as a pass-through of that length and parity.
.PHONY: check-scan check-scan-port check-scan-sch
check-scan: check-scan-port check-scan-sch

check-scan-port:
	mkdir -p $(CHECKS_OUT)/logs
	$(CHECKS_SCRIPT)/scan_shift.sh $(CHECK_PORT_DB) $(CHECKS_OUT)/scan/coho_port 2>&1 | tee $(CHECKS_OUT)/logs/scan_coho_port.log
	grep -q '^SCAN PASS' $(CHECKS_OUT)/logs/scan_coho_port.log

check-scan-sch:
	mkdir -p $(CHECKS_OUT)/logs $(CHECKS_OUT)/scan/coho_port_block
	CHECK_DB=$(CHECK_PORT_DB) CHECK_OUT=$(CHECKS_OUT)/scan/coho_port_block \
	  openroad -no_init -no_splash -exit $(CHECKS_SCRIPT)/scan_chains.tcl > $(CHECKS_OUT)/logs/scan_coho_port_block.log 2>&1
	$(CHECKS_SCRIPT)/scan_shift.sh $(CHECK_TOP_DB) $(CHECKS_OUT)/scan/coho_sch \
	  $(CHECKS_OUT)/scan/coho_port_block/chains.txt 2>&1 | tee $(CHECKS_OUT)/logs/scan_coho_sch.log
	grep -q '^SCAN PASS' $(CHECKS_OUT)/logs/scan_coho_sch.log

# Four-state reset check of the RTL
.PHONY: check-xprop
check-xprop: $(KIT_STAMP)
	mkdir -p $(CHECKS_OUT)/logs
	$(CHECKS_SCRIPT)/xprop.sh $(CHECKS_OUT)/xprop 2>&1 | tee $(CHECKS_OUT)/logs/xprop.log
	grep -q '^XPROP PASS' $(CHECKS_OUT)/logs/xprop.log

# Reset copies that assert asynchronously, read as data
# A flop may take such a copy only as a synchronizer stage or where the
# asserted reset holds its next state constant. A flop that misses the first
# edge of the reset then takes the same value on the next one.
.PHONY: check-reset-data
check-reset-data:
	mkdir -p $(CHECKS_OUT)/logs
	$(CHECKS_SCRIPT)/reset_data.py $(CHECKS_OUT)/reset_data 2>&1 | tee $(CHECKS_OUT)/logs/reset_data.log
	grep -q '^RESET DATA PASS' $(CHECKS_OUT)/logs/reset_data.log

# Ring reset at the register bus, in RTL simulation
# A register access waits in ACKNOWLEDGE when the ring reset falls. Where
# reg_bus reads a copy that asserts asynchronously, some of its flops are
# made to miss the reset for one edge, as they can in silicon. A copy
# synchronous to clk can't split, so the bench then takes the reset whole.
# REG_BUS_RING_RESET names the signal that reg_bus's flops read, for example
# SPLIT_OPTIONS=+define+REG_BUS_RING_RESET=dut.u_reg_bus.ring_reset.
SPLIT_OPTIONS ?=

.PHONY: check-reset-split
check-reset-split: $(KIT_STAMP)
	mkdir -p $(CHECKS_OUT)/logs
	$(CHECKS_SCRIPT)/reset_split.sh $(CHECKS_OUT)/reset_split $(CHECKS_ROOT) $(SPLIT_OPTIONS) 2>&1 | tee $(CHECKS_OUT)/logs/reset_split.log
	grep -q '^SPLIT PASS' $(CHECKS_OUT)/logs/reset_split.log

# Flat timing across the hierarchy, both modes at SS and FF
.PHONY: check-flat
# The top's port delays count from the reference registers that its own timing
# resolved, as in the hand-off constraints of each mode. Read flat with the
# flow's SDC, the register nearest the mean clock arrival is taken over every
# register of the eight partitions too: in the clean build of
# runs/signoff_clean_s13.rst that was u_port3/u_prefetch.queue[0][39], 15 ps
# earlier than the top's own reference, and hold at the top's credit inputs
# read -3.7 ps where the top's sign-off meets them by +11.2 ps.
TOP_MODE_SDC := $(CHECKS_ROOT)/build/coho_sch/8_final
check-flat:
	mkdir -p $(CHECKS_OUT)/logs
	$(if $(wildcard $(TOP_MODE_SDC).func.sdc),FLAT_FUNC_SDC=$(TOP_MODE_SDC).func.sdc) \
	$(if $(wildcard $(TOP_MODE_SDC).scan_shift.sdc),FLAT_SCAN_SDC=$(TOP_MODE_SDC).scan_shift.sdc) \
	  $(CHECKS_SCRIPT)/flat_timing.sh $(FLAT_LEVELS) $(CHECKS_OUT)/flat 2>&1 | tee $(CHECKS_OUT)/logs/flat.log
	grep -q '^FLAT PASS' $(CHECKS_OUT)/logs/flat.log

# Targets that signoff does not measure
.PHONY: check-targets
check-targets:
	mkdir -p $(CHECKS_OUT)/logs
	$(CHECKS_SCRIPT)/targets.sh $(CHECK_PORT_DB) $(CHECK_TOP_DB) $(CHECKS_OUT)/targets \
	  $(RELEASE_PORT) $(RELEASE_TOP) 2>&1 | tee $(CHECKS_OUT)/logs/targets.log
	test "$$(grep '^TARGETS' $(CHECKS_OUT)/logs/targets.log | tail -1)" = "TARGETS PASS"

# The withdrawn macro at every level
# The files are found through the flows' own variables, in BUILD (another build
# folder, such as a saved clean build, by BUILD=...), and the hand-off set in
# HANDOFF_DIR where one has been written. Run alone (make -f), this file needs
# the levels' variables too.
BUILD       ?= $(CHECKS_ROOT)/build
HANDOFF_DIR ?= $(BUILD)/handoff
ifndef PORT_LEF_FILES
include $(CHECKS_ROOT)/flow/coho_port.mk
include $(CHECKS_ROOT)/flow/coho_sch.mk
endif
in_build = $(patsubst $(CHECKS_ROOT)/build/%,$(BUILD)/%,$(1))

# LEF set of each level's ORFS stages, as the ORFS makefile resolves it
orfs_lefs = $(shell $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(1) COHO_ROOT=$(CHECKS_ROOT) \
	WORK_HOME=$(BUILD)/orfs_lefs PLATFORM_DIR=$(BUILD)/kit/asap7 PORT_VIEW_DIR=$(call in_build,$(TOP_PLACE_VIEW_DIR)) \
	print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS 2>&1 | sed -n 's/^[A-Z_]*: //p')
# A LEF set that ORFS did not resolve stands in the list as a missing file
orfs_lef_set = $(or $(call orfs_lefs,$(1)/config.mk),$(BUILD)/unresolved-orfs-lef-set-of-$(notdir $(1)))

# Netlists from synthesis and final, with any that sign-off or the checks wrote
WITHDRAWN_NETLISTS = $(call in_build,$(PORT_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.v \
	$(PORT_FINAL)/coho_port.v $(TOP_BUILD)/8_final.v) \
	$(wildcard $(BUILD)/signoff/*/layout/*.v $(BUILD)/coho_sch_early/orfs/results/*/*/*/1_2_yosys.v \
	$(BUILD)/checks/targets/*/*.v $(BUILD)/checks/scan/*/*.v $(BUILD)/checks/flat/*.v)

# LEF sets: the kit copy, each level's ORFS and GDS stages, and the partition views
WITHDRAWN_LEFS = $(BUILD)/kit/asap7 $(sort $(call orfs_lef_set,$(PORT_FLOW)) $(call orfs_lef_set,$(TOP_FLOW)) \
	$(call in_build,$(PORT_LEF_FILES) $(TOP_LEFS) $(PORT_ABSTRACT)/coho_port.lef $(PORT_ABSTRACT)/coho_port_SS.lib \
	$(PORT_ABSTRACT)/coho_port_FF.lib $(PORT_ABSTRACT)/coho_port_TT.lib)) \
	$(wildcard $(foreach views,$(WITHDRAWN_VIEWS),$(views)/*.lef $(views)/*.lib))
WITHDRAWN_VIEWS = $(wildcard $(call in_build,$(PORT_GRT_VIEWS)) $(call in_build,$(PORT_BUILD))/abstract_*)

# Floorplans and databases: every stage of each level, synthesis and final first
WITHDRAWN_DATABASES = $(sort $(call in_build,$(PORT_RESULTS)/1_synth.odb $(TOP_RESULTS)/1_synth.odb \
	$(PORT_BUILD)/2_floorplan.odb $(TOP_BUILD)/2_floorplan.odb $(PORT_FINAL)/coho_port.odb $(PORT_FINAL)/coho_port.def \
	$(TOP_BUILD)/8_final.odb $(TOP_BUILD)/8_final.def) \
	$(wildcard $(foreach folder,$(call in_build,$(PORT_BUILD) $(TOP_BUILD) $(PORT_FINAL)) $(BUILD)/coho_sch_early,$(folder)/*.odb $(folder)/*.def)))

WITHDRAWN_LOG ?= $(CHECKS_OUT)/logs/withdrawn.log

.PHONY: check-withdrawn
check-withdrawn:
	mkdir -p $(dir $(WITHDRAWN_LOG))
	@echo "check-withdrawn: $(BUILD)$(if $(wildcard $(HANDOFF_DIR)/MANIFEST.txt),, (no hand-off set in $(HANDOFF_DIR)))"
	@$(CHECKS_ROOT)/scripts/check_withdrawn.sh $(WITHDRAWN_NETLISTS) $(WITHDRAWN_LEFS) $(WITHDRAWN_DATABASES) \
	  $(if $(wildcard $(HANDOFF_DIR)/MANIFEST.txt),$(HANDOFF_DIR)) > $(WITHDRAWN_LOG) 2>&1; \
	  grep -v '^ok ' $(WITHDRAWN_LOG); echo "($$(grep -c '^ok ' $(WITHDRAWN_LOG)) lines ok, log $(WITHDRAWN_LOG))"
	test "$$(tail -1 $(WITHDRAWN_LOG) | cut -d: -f1)" = "WITHDRAWN PASS"

# Every check, each run to its end
CHECKS := check-scan-port check-scan-sch check-xprop check-reset-data check-reset-split check-flat check-targets check-withdrawn

.PHONY: checks
checks:
	@passed=0; failed=""; \
	for check in $(CHECKS); do \
	  echo "=== $$check"; \
	  if $(MAKE) --no-print-directory -f $(CHECKS_ROOT)/flow/checks.mk $$check; then passed=$$((passed+1)); \
	  else failed="$$failed $$check"; fi; \
	done; \
	echo "checks: $$passed passed, failed:$${failed:- none}"; \
	[ -z "$$failed" ]

# Each check fails on its bad input from tests/cases
CASES_OUT := $(CHECKS_OUT)/cases

.PHONY: checks-cases
checks-cases:
	mkdir -p $(CASES_OUT)
	KIT_DIR=$(CHECKS_KIT) COHO_ROOT=$(CHECKS_ROOT) CASE_DB=$(CASES_OUT)/scan_faults.odb \
	  openroad -no_init -no_splash -exit $(CHECKS_ROOT)/tests/cases/scan_faults.tcl > $(CASES_OUT)/scan_faults_build.log 2>&1
	@echo "--- scan shift: a flop whose scan enable is tied low"
	! $(CHECKS_SCRIPT)/scan_shift.sh $(CASES_OUT)/scan_faults.odb $(CASES_OUT)/scan_faults > $(CASES_OUT)/scan_faults.log 2>&1
	grep -E '^chain 0: .* but no delay fits' $(CASES_OUT)/scan_faults.log
	grep -E '^SCAN FAIL' $(CASES_OUT)/scan_faults.log
	@echo "--- port buffers: an input into an AND2 and one whose buffer is 28 um away"
	! KIT_DIR=$(CHECKS_KIT) COHO_ROOT=$(CHECKS_ROOT) openroad -no_init -no_splash -exit \
	  $(CHECKS_ROOT)/tests/cases/bare_input_port.tcl > $(CASES_OUT)/bare_input_port.log 2>&1
	grep -E 'case: 2 inputs without a buffer within 20.0 um of the pin: far_in valid_in' $(CASES_OUT)/bare_input_port.log
	@echo "--- targets: a chain over 1,500 flops, a chain on two clocks, SLVT over 25%"
	! CHECK_DB=$(CASES_OUT)/scan_faults.odb CHECK_CHAINS=$(CASES_OUT)/scan_faults/chains.txt \
	  openroad -no_init -no_splash -exit $(CHECKS_SCRIPT)/targets.tcl > $(CASES_OUT)/targets.log 2>&1
	grep -E '^(FAIL|TARGETS)' $(CASES_OUT)/targets.log
	test $$(grep -c -E '^FAIL (slvt_share|chain_length|chain_clocks) ' $(CASES_OUT)/targets.log) -eq 3
	@echo "--- targets: partition and top IR drop over 2.5% together"
	! tclsh $(CHECKS_SCRIPT)/ir_total.tcl $(CHECKS_ROOT)/tests/cases/ir_over_budget/coho_port.json \
	  $(CHECKS_ROOT)/tests/cases/ir_over_budget/coho_sch.json > $(CASES_OUT)/ir_total.log 2>&1
	cat $(CASES_OUT)/ir_total.log
	grep -q '^FAIL VDD' $(CASES_OUT)/ir_total.log
	@echo "--- four-state reset: the grant skid's fill level without reset"
	rm -rf $(CASES_OUT)/xprop_rtl
	mkdir -p $(CASES_OUT)/xprop_rtl
	cp -r $(CHECKS_ROOT)/rtl $(CHECKS_ROOT)/model $(CASES_OUT)/xprop_rtl/
	patch -s -d $(CASES_OUT)/xprop_rtl -p1 < $(CHECKS_ROOT)/tests/cases/xprop_lost_reset.patch
	! $(CHECKS_SCRIPT)/xprop.sh $(CASES_OUT)/xprop $(CASES_OUT)/xprop_rtl > $(CASES_OUT)/xprop.log 2>&1
	grep -E '^(unknown|XPROP FAIL)' $(CASES_OUT)/xprop.log
	@echo "--- reset data: the register bus fed the ring reset synchronizer's output"
	rm -rf $(CASES_OUT)/reset_data_rtl
	mkdir -p $(CASES_OUT)/reset_data_rtl
	cp -r $(CHECKS_ROOT)/rtl $(CASES_OUT)/reset_data_rtl/
	patch -s -d $(CASES_OUT)/reset_data_rtl -p1 < $(CHECKS_ROOT)/tests/cases/reset_data_async.patch
	! $(CHECKS_SCRIPT)/reset_data.py $(CASES_OUT)/reset_data $(CASES_OUT)/reset_data_rtl > $(CASES_OUT)/reset_data.log 2>&1
	grep -E '^coho_sch: u_reg_bus\.state\[0,1,2\] reads u_ring_rst_core \(rst_sync\) through D$$' $(CASES_OUT)/reset_data.log
	grep '^RESET DATA FAIL' $(CASES_OUT)/reset_data.log
	@echo "--- reset data: a source folder without the RTL"
	! $(CHECKS_SCRIPT)/reset_data.py $(CASES_OUT)/reset_data_none $(CASES_OUT)/no_build > $(CASES_OUT)/reset_data_none.log 2>&1
	grep '^RESET DATA FAIL: no .*/rtl/port/coho_port_pkg.sv' $(CASES_OUT)/reset_data_none.log
	@echo "--- reset split: the bench told that reg_bus reads u_ring_rst_core's output"
	! $(CHECKS_SCRIPT)/reset_split.sh $(CASES_OUT)/reset_split $(CHECKS_ROOT) \
	  +define+REG_BUS_RING_RESET=dut.u_ring_rst_core.rst_n_out > $(CASES_OUT)/reset_split.log 2>&1
	grep -E '^SPLIT FAIL [0-9]+ errors' $(CASES_OUT)/reset_split.log
	@echo "--- flat timing: the core clock at 600 ps"
	! FLAT_RUNS=func:ss FLAT_FUNC_SDC=$(CHECKS_ROOT)/tests/cases/flat_fast_clock.sdc \
	  $(CHECKS_SCRIPT)/flat_timing.sh $(FLAT_LEVELS) $(CASES_OUT)/flat > $(CASES_OUT)/flat.log 2>&1
	grep -E '^FAIL func ss setup WNS -' $(CASES_OUT)/flat.log
	grep -E '^FLAT FAIL' $(CASES_OUT)/flat.log
	@echo "--- port clocks: one port register's leaf buffer derated eightfold"
	! KIT_DIR=$(CHECKS_KIT) PC_LEVEL=coho_port PC_CORNER=ff PC_NETLIST=$(RELEASE_PORT)/layout/final.v \
	  PC_SPEF=$(RELEASE_PORT)/parasitics/FF.spef PC_SDC=$(CHECKS_ROOT)/tests/cases/port_clock_late.sdc \
	  sta -no_init -no_splash -exit $(CHECKS_SCRIPT)/port_clocks.tcl > $(CASES_OUT)/port_clocks.log 2>&1
	grep -E '^FAIL port_clocks coho_port ff clk: .* [1-9][0-9]* beyond 30 ps' $(CASES_OUT)/port_clocks.log
	@echo "--- withdrawn macro: a netlist, a compressed copy and a database that loaded the stock LEF"
	KIT_DIR=$(CHECKS_KIT) CASE_DB=$(CASES_OUT)/withdrawn_macro_lib.odb \
	  openroad -no_init -no_splash -exit $(CHECKS_ROOT)/tests/cases/withdrawn_macro_lib.tcl > $(CASES_OUT)/withdrawn_macro_lib.log 2>&1
	gzip -c $(CHECKS_ROOT)/tests/cases/withdrawn_macro_ref.v > $(CASES_OUT)/withdrawn_macro_ref.v.gz
	! $(CHECKS_ROOT)/scripts/check_withdrawn.sh $(CHECKS_ROOT)/tests/cases/withdrawn_macro_ref.v \
	  $(CASES_OUT)/withdrawn_macro_ref.v.gz $(CASES_OUT)/withdrawn_macro_lib.odb > $(CASES_OUT)/withdrawn.log 2>&1
	cat $(CASES_OUT)/withdrawn.log
	grep -q '^  master fakeram_256x128 ' $(CASES_OUT)/withdrawn.log
	grep -q '^WITHDRAWN FAIL: 3 of 3 files' $(CASES_OUT)/withdrawn.log
	@echo "--- withdrawn macro: check-withdrawn on a build folder that the flows never wrote"
	! $(MAKE) --no-print-directory -f $(CHECKS_ROOT)/flow/checks.mk check-withdrawn BUILD=$(CASES_OUT)/no_build \
	  HANDOFF_DIR=$(CASES_OUT)/no_build/handoff WITHDRAWN_LOG=$(CASES_OUT)/withdrawn_no_build.log > /dev/null 2>&1
	grep '^FAIL .*/coho_port/final/coho_port.odb: missing' $(CASES_OUT)/withdrawn_no_build.log
	tail -1 $(CASES_OUT)/withdrawn_no_build.log
	@echo "--- hand-off pin check: grant lane 3's valid and ready swapped in the order"
	sed -f $(CHECKS_ROOT)/tests/cases/pin_order_swap.sed $(CHECKS_ROOT)/doc/pin_order.csv > $(CASES_OUT)/pin_order_swapped.csv
	! HANDOFF_DB=$(TOP_BUILD)/2_floorplan.odb HANDOFF_PIN_ORDER=$(CASES_OUT)/pin_order_swapped.csv \
	  HANDOFF_PIN_TABLE=$(CASES_OUT)/pins_swapped.csv \
	  openroad -no_init -no_splash -exit $(CHECKS_ROOT)/scripts/handoff/pin_check.tcl > $(CASES_OUT)/pin_check.log 2>&1
	grep -E '^FAIL pin order: gnt_(valid|ready)\[3\] ' $(CASES_OUT)/pin_check.log
	grep '^PIN ORDER FAIL' $(CASES_OUT)/pin_check.log
	@echo "--- hand-off: a build folder that the flows never wrote"
	! $(MAKE) --no-print-directory -C $(CHECKS_ROOT) handoff BUILD=$(CASES_OUT)/no_build BUILD_COMMIT=HEAD \
	  HANDOFF_DIR=$(CASES_OUT)/no_build/handoff > $(CASES_OUT)/handoff_no_build.log 2>&1
	grep '^HANDOFF FAIL: .* inputs missing or empty' $(CASES_OUT)/handoff_no_build.log
	test ! -e $(CASES_OUT)/no_build/handoff
	@echo "every check failed on its bad input"

# Sign-off from a clean checkout
# Both levels are rebuilt to GDS by their own flows (ECOs included), signed
# off, and held to the checks above. Every step runs, and any miss fails. The
# partition's sign-off runs beside the top's flow, which starts only once the
# partition's flow has passed. Each sign-off process gets
# an address-space limit, since the top's mutant proofs outgrow the machine and
# would take the other runs down with them.
SIGNOFF_MEMORY_KB ?= 33554432
# The top's mutants check prepares its two proof netlists in Yosys side by
# side at any -j above 1, each to about 32 GB (runs/mutants_sch_s12.rst),
# which the 48 GB machine does not hold. The top's run comes last, alone, at
# one job and with the memory that one such step needs.
SIGNOFF_TOP_CORES     ?= 1
SIGNOFF_TOP_MEMORY_KB ?= 46137344

define release_signoff
	(cd $(CHECKS_ROOT) && ulimit -v $(or $(2),$(SIGNOFF_MEMORY_KB)) && signoff run signoff/$(1).toml -j $(or $(3),$(SIGNOFF_CORES)) \
	  --out build/signoff/release_$(1) > build/signoff/release_$(1).log 2>&1)
endef

.PHONY: signoff
signoff:
	@failed=""; mkdir -p $(CHECKS_ROOT)/build/signoff; \
	echo "=== port-grt"; \
	$(MAKE) --no-print-directory -C $(CHECKS_ROOT) port-grt || failed="$$failed port-grt"; \
	if [ -z "$$failed" ]; then \
	  echo "=== port-final"; \
	  $(MAKE) --no-print-directory -C $(CHECKS_ROOT) port-final || failed="$$failed port-final"; \
	fi; \
	if [ -z "$$failed" ]; then \
	  echo "=== signoff coho_port, beside top-final"; \
	  $(call release_signoff,coho_port) & port_run=$$!; \
	  echo "=== top-final"; \
	  $(MAKE) --no-print-directory -C $(CHECKS_ROOT) top-final || failed="$$failed top-final"; \
	  wait $$port_run; \
	else \
	  echo "=== top-final not started:$$failed"; \
	  failed="$$failed top-final"; \
	  case "$$failed" in *port-*) ;; *) \
	    echo "=== signoff coho_port"; \
	    $(call release_signoff,coho_port);; \
	  esac; \
	fi; \
	echo "=== signoff coho_sch"; \
	$(call release_signoff,coho_sch,$(SIGNOFF_TOP_MEMORY_KB),$(SIGNOFF_TOP_CORES)); \
	for level in coho_port coho_sch; do \
	  tail -1 $(CHECKS_ROOT)/build/signoff/release_$$level.log; \
	  tail -1 $(CHECKS_ROOT)/build/signoff/release_$$level.log | grep -q '^SIGNOFF PASS' || failed="$$failed signoff-$$level"; \
	done; \
	echo "=== checks"; \
	$(MAKE) --no-print-directory -f $(CHECKS_ROOT)/flow/checks.mk checks || failed="$$failed checks"; \
	echo "make signoff: failed:$${failed:- none}"; \
	[ -z "$$failed" ]
