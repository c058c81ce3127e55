# coho_sch top level: ORFS synthesis, then own floorplan, power grid and placement stages

COHO_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
KIT_DIR     := $(COHO_ROOT)/build/kit/asap7
KIT_STAMP   := $(KIT_DIR)/.kit_stamp
TOP_BUILD   ?= $(COHO_ROOT)/build/coho_sch
TOP_RESULTS := $(TOP_BUILD)/orfs/results/asap7/coho_sch/base
TOP_FLOW    := $(COHO_ROOT)/flow/coho_sch
TOP_CORES   ?= 4
PYTHON_EXE  ?= python3
TOP_RTL     ?= $(sort $(wildcard $(COHO_ROOT)/rtl/lib/*.sv)) $(sort $(wildcard $(COHO_ROOT)/rtl/top/*.sv))
PORT_VIEW_DIR ?= $(COHO_ROOT)/build/coho_port/abstract
PORT_VIEWS  := $(PORT_VIEW_DIR)/coho_port.lef $(PORT_VIEW_DIR)/coho_port_SS.lib $(PORT_VIEW_DIR)/coho_port_FF.lib \
	$(PORT_VIEW_DIR)/coho_port_TT.lib

# What the top reads of the partition
# Synthesis to placement read the views of TOP_PLACE_VIEW_DIR (below), and the
# clock tree and every later stage the final views (PORT_VIEW_DIR). Both must
# have the same ports and LEF, which the clock tree's stage checks. By default
# both are the final views: the partition's detailed route can leave wires in
# its die margin, which widens the abstract's obstructions after global route,
# so a top placed on the global-route views may have to start again.
# For each set, scripts/port_interface.sh writes three files, each only when
# its content changes, so a new set of views reruns the top from the first
# stage that reads what changed: the netlist for the ports, synthesis's
# database for the LEF, and the clock tree for the final Liberty. A rewrite
# with the same content reruns nothing. The recipe runs under make -n too (+),
# and make reads the files' dates again after it, so a dry run shows what a
# real make would rerun.
# The floorplan to placement also load the SS Liberty of the global-route
# views for their repairs, but a new Liberty alone does not rerun them: the
# clock tree repairs again on the final views.
TOP_PORT_CONTENT := $(TOP_BUILD)/port_interface
TOP_PORT_PORTS   := $(TOP_PORT_CONTENT)/ports.txt
TOP_PORT_LEF     := $(TOP_PORT_CONTENT)/lef.sha1
TOP_PORT_LIBERTY := $(TOP_PORT_CONTENT)/liberty.sha1

$(TOP_PORT_PORTS) $(TOP_PORT_LEF) $(TOP_PORT_LIBERTY) &: $(PORT_VIEWS) $(PORT_VIEW_DIR)/READY $(COHO_ROOT)/scripts/port_interface.sh
	+@DRY_RUN=$(findstring n,$(firstword -$(MAKEFLAGS))) $(COHO_ROOT)/scripts/port_interface.sh $(PORT_VIEW_DIR) $(TOP_PORT_CONTENT)

# Partition views from the partition's global route, for early top runs
# They carry the partition's own clock tree and global-route parasitics, and
# are written by the partition's abstract stage (unloaded outputs, early
# clock-to-output twins, derated input checks), each corner in a session of its
# own, because with several loaded every view gets the slow clock-to-output.
PORT_GRT_DB    ?= $(COHO_ROOT)/build/coho_port/7_1_grt.odb
PORT_GRT_VIEWS := $(TOP_BUILD)/port_views_grt
TOP_PLACE_VIEW_DIR ?= $(PORT_VIEW_DIR)
TOP_PLACE_VIEWS := $(TOP_PLACE_VIEW_DIR)/coho_port.lef $(TOP_PLACE_VIEW_DIR)/coho_port_SS.lib \
	$(TOP_PLACE_VIEW_DIR)/coho_port_FF.lib $(TOP_PLACE_VIEW_DIR)/coho_port_TT.lib

$(PORT_GRT_VIEWS)/READY: $(PORT_GRT_DB) $(COHO_ROOT)/flow/coho_port/abstract.tcl
	mkdir -p $(PORT_GRT_VIEWS) $(TOP_BUILD)/logs
	rm -f $@
	for corner in ss ff tt; do \
	  COHO_ROOT=$(COHO_ROOT) PLATFORM_DIR=$(KIT_DIR) NUM_CORES=$(TOP_CORES) \
	  FLOW_SDC=$(COHO_ROOT)/flow/sdc/coho_port.sdc WRITE_TIMING_VIEW=1 \
	  FLOW_CORNERS=$$corner STAGE_IN=$< STAGE_TREE=1 ABSTRACT_DIR=$(PORT_GRT_VIEWS) \
	  openroad -no_init -no_splash -threads $(TOP_CORES) -exit $(COHO_ROOT)/flow/coho_port/abstract.tcl \
	    > $(TOP_BUILD)/logs/port_views_$$corner.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/port_views_$$corner.log; exit 1; }; \
	  grep '^abstract:' $(TOP_BUILD)/logs/port_views_$$corner.log; \
	done
	$(COHO_ROOT)/scripts/check_withdrawn.sh $(PORT_GRT_VIEWS)/coho_port.lef $(PORT_GRT_VIEWS)/coho_port_*.lib
	echo "coho_port views from $<: clock tree, global-route parasitics, SS FF TT in sessions of their own" > $@

$(addprefix $(PORT_GRT_VIEWS)/,coho_port.lef coho_port_SS.lib coho_port_FF.lib coho_port_TT.lib): $(PORT_GRT_VIEWS)/READY ;

.PHONY: top-port-views
top-port-views: $(PORT_GRT_VIEWS)/READY

TOP_PLACE_CONTENT := $(TOP_BUILD)/port_interface_place
TOP_PLACE_PORTS   := $(TOP_PLACE_CONTENT)/ports.txt
TOP_PLACE_LEF     := $(TOP_PLACE_CONTENT)/lef.sha1
TOP_PLACE_LIBERTY := $(TOP_PLACE_CONTENT)/liberty.sha1

$(TOP_PLACE_PORTS) $(TOP_PLACE_LEF) $(TOP_PLACE_LIBERTY) &: $(TOP_PLACE_VIEWS) $(TOP_PLACE_VIEW_DIR)/READY \
	$(COHO_ROOT)/scripts/port_interface.sh
	+@DRY_RUN=$(findstring n,$(firstword -$(MAKEFLAGS))) $(COHO_ROOT)/scripts/port_interface.sh $(TOP_PLACE_VIEW_DIR) $(TOP_PLACE_CONTENT)

# The final views must bring the ports and the LEF that the top was placed
# with, since the database holds the partition's master from synthesis on.
TOP_VIEWS_MATCH := $(TOP_PORT_CONTENT)/matches_place
$(TOP_VIEWS_MATCH): $(TOP_PORT_PORTS) $(TOP_PORT_LEF) $(TOP_PLACE_PORTS) $(TOP_PLACE_LEF)
	@for file in ports.txt lef.sha1; do \
	  cmp -s $(TOP_PORT_CONTENT)/$$file $(TOP_PLACE_CONTENT)/$$file || \
	    { echo "top: the final partition views differ from the placement's in $$file; the top must be built again from synthesis" >&2; exit 1; }; \
	done
	touch $@

# Synthesis
# DONT_USE_CELLS goes on the command line because the platform sets it after the
# design's config. DFFHQx4 has no scan twin, so flops map to DFFHQN and swap to SDFH.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_FLOW)/config.mk COHO_ROOT=$(COHO_ROOT) \
	WORK_HOME=$(TOP_BUILD)/orfs NUM_CORES=$(TOP_CORES) \
	TOP_RTL="$(TOP_RTL)" PORT_VIEW_DIR=$(TOP_PLACE_VIEW_DIR) DONT_USE_CELLS="$(TOP_DONT_USE)"

# The netlist reads only the partition's ports. Without partition views it
# reads the partition's RTL as a black box (config.mk), so early sign-off needs
# no abstract. Each ORFS step is called by its do- target, which runs it
# whatever the dates, since ORFS would otherwise synthesize again for any
# Liberty newer than its netlist.
TOP_NETLIST_PORTS := $(if $(wildcard $(TOP_PLACE_VIEW_DIR)/coho_port_SS.lib),$(TOP_PLACE_PORTS))

$(TOP_RESULTS)/1_2_yosys.v: $(KIT_STAMP) $(TOP_RTL) $(TOP_FLOW)/config.mk $(COHO_ROOT)/flow/sdc/coho_sch.sdc $(TOP_NETLIST_PORTS)
	TMPDIR=/tmp $(TOP_ORFS) do-yosys-canonicalize
	TMPDIR=/tmp $(TOP_ORFS) do-yosys

# The partition's LEF enters the top's database here, and every later stage
# takes the partition from the database, so a new LEF rewrites it from the
# netlist as it stands (seconds) and reruns the floorplan on. The LEF comes
# first, so that a make that builds the partition too has its views before
# the netlist is synthesized.
$(TOP_RESULTS)/1_synth.odb: $(TOP_PLACE_LEF) $(TOP_RESULTS)/1_2_yosys.v
	TMPDIR=/tmp $(TOP_ORFS) do-1_synth

.PHONY: top-synth top-netlist
top-synth: $(TOP_RESULTS)/1_synth.odb
top-netlist: $(TOP_RESULTS)/1_2_yosys.v


# Own stages
# The stages read the sign-off constraints of the functional mode. Placement
# lifts the test pins' case analysis only while it buffers their nets. From the
# clock tree on, the test pins stay free (argument 2), so that the scan shift
# paths get their hold repair too, and both corners are loaded (argument 3).
# Those stages also repair input hold with a margin (ps) over the reference
# register's move between sessions (flow/sdc/coho_sch.sdc).
TOP_INPUT_HOLD_MARGIN := 25

define top_stage
	mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	cd $(TOP_BUILD) && COHO_ROOT=$(COHO_ROOT) PLATFORM_DIR=$(KIT_DIR) NUM_CORES=$(TOP_CORES) \
	  FLOW_SDC=$(or $(4),$(COHO_ROOT)/flow/sdc/coho_sch.sdc) FLOW_TEST_PINS_FREE=$(2) \
	  FLOW_INPUT_HOLD_MARGIN=$(if $(filter 1,$(2)),$(TOP_INPUT_HOLD_MARGIN),0) \
	  FLOW_CORNERS="$(or $(3),ss)" PORT_VIEW_DIR=$(or $(STAGE_VIEW_DIR),$(PORT_VIEW_DIR)) \
	  TOP_BUILD=$(TOP_BUILD) SPEF_DIR=$(TOP_BUILD)/eco_spef STAGE_IN=$< STAGE_OUT=$@ $(5) \
	  openroad -no_init -no_splash -threads $(TOP_CORES) -exit $(TOP_FLOW)/$(1).tcl \
	  > $(TOP_BUILD)/logs/$(or $(6),$(1)).log 2>&1 || { tail -30 $(TOP_BUILD)/logs/$(or $(6),$(1)).log; exit 1; }
	grep -E '^(floorplan|pdn|place|scan|wrote|WNS|TNS|cells|cts|grt|route|eco|final|port registers)' $(TOP_BUILD)/logs/$(or $(6),$(1)).log || true
endef

TOP_SETUP := $(COHO_ROOT)/flow/sdc/coho_sch.sdc $(COHO_ROOT)/flow/common/setup.tcl $(TOP_FLOW)/port_views.tcl

# The table is replaced only when its content changes, so that an edit of the
# interface's prose leaves it, and the top's stages after it, as they are.
$(COHO_ROOT)/doc/pin_order.csv: $(COHO_ROOT)/doc/interface.rst $(COHO_ROOT)/scripts/pin_order.tcl
	tclsh $(COHO_ROOT)/scripts/pin_order.tcl $< $@.new
	if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# Synthesis to placement read the views of TOP_PLACE_VIEW_DIR (above)
TOP_PLACE_STAGES := $(TOP_BUILD)/2_floorplan.odb $(TOP_BUILD)/3_pdn.odb $(TOP_BUILD)/4_scan.odb $(TOP_BUILD)/5_place.odb \
	$(TOP_BUILD)/reports/place_summary.txt
$(TOP_PLACE_STAGES): STAGE_VIEW_DIR := $(TOP_PLACE_VIEW_DIR)

$(TOP_BUILD)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_FLOW)/floorplan.tcl $(COHO_ROOT)/doc/pin_order.csv $(TOP_SETUP)
	$(call top_stage,floorplan,0)

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/2_floorplan.odb $(TOP_FLOW)/pdn.tcl
	$(call top_stage,pdn,0)

$(TOP_BUILD)/4_scan.odb: $(TOP_BUILD)/3_pdn.odb $(TOP_FLOW)/scan.tcl $(COHO_ROOT)/flow/common/scan_swap.tcl
	$(call top_stage,scan,0)

$(TOP_BUILD)/5_place.odb: $(TOP_BUILD)/4_scan.odb $(TOP_FLOW)/place.tcl $(TOP_FLOW)/scan_chains.tcl \
	$(TOP_FLOW)/eco_repairs.tcl $(COHO_ROOT)/flow/common/wire_slew.tcl
	$(call top_stage,place,0)

TOP_REPORT := $(TOP_FLOW)/stage_report.tcl

$(TOP_BUILD)/6_cts.odb: $(TOP_BUILD)/5_place.odb $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/clock_trunk.tcl $(TOP_FLOW)/clock_balance.tcl \
	$(TOP_FLOW)/scan_chains.tcl \
	$(COHO_ROOT)/flow/common/clock_nets.tcl $(TOP_REPORT) $(TOP_PORT_LIBERTY) $(TOP_VIEWS_MATCH)
	$(call top_stage,cts,1,ss ff)

$(TOP_BUILD)/7_1_grt.odb: $(TOP_BUILD)/6_cts.odb $(TOP_FLOW)/grt.tcl $(TOP_FLOW)/port_skew.tcl \
	$(COHO_ROOT)/flow/common/clock_nets.tcl $(TOP_REPORT) $(TOP_PORT_LIBERTY) \
	$(TOP_FLOW)/eco_repairs.tcl $(COHO_ROOT)/flow/common/wire_slew.tcl
	$(call top_stage,grt,1,ss ff)

$(TOP_BUILD)/7_2_route.odb: $(TOP_BUILD)/7_1_grt.odb $(TOP_FLOW)/route.tcl $(TOP_PORT_LIBERTY)
	$(call top_stage,route,1)

# Like every stage from the clock tree on, the ECO reads the partition's
# Liberty views afresh. The first round adds the port buffers and the
# clock-slew buffers, whose nets have no parasitics until they are routed, so
# a second round repairs timing again on their extracted wires.
# New buffers are timed without wires in a round, so the last round mostly
# resizes cells and adds hold buffers; its slew repair may still buffer a net.
TOP_ECO_SCRIPTS := $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/eco_repairs.tcl $(TOP_FLOW)/clock_balance.tcl \
	$(TOP_REPORT) $(TOP_PORT_LIBERTY) $(COHO_ROOT)/flow/common/extract.tcl $(COHO_ROOT)/flow/common/eco_route.tcl \
	$(COHO_ROOT)/flow/common/wire_slew.tcl

$(TOP_BUILD)/7_3_1_eco.odb: $(TOP_BUILD)/7_2_route.odb $(TOP_ECO_SCRIPTS)
	$(call extract_spef,$(TOP_BUILD),$(TOP_CORES))
	$(call top_stage,eco,1,ss ff,,ECO_ROUND=1,eco_1)

$(TOP_BUILD)/7_3_2_eco.odb: $(TOP_BUILD)/7_3_1_eco.odb $(TOP_ECO_SCRIPTS)
	$(call extract_spef,$(TOP_BUILD),$(TOP_CORES))
	$(call top_stage,eco,1,ss ff,,ECO_ROUND=2,eco_2)

$(TOP_BUILD)/7_3_eco.odb: $(TOP_BUILD)/7_3_2_eco.odb $(TOP_ECO_SCRIPTS)
	$(call extract_spef,$(TOP_BUILD),$(TOP_CORES))
	$(call top_stage,eco,1,ss ff,,ECO_ROUND=3,eco_3)

# Where the router stops (DRT-1231), the fill and slew stages write the
# database to route on in a session of their own; up to four such sessions
# follow (1: script, 2: log name).
define top_route_sessions
	attempt=0; \
	while [ -f $@.reroute.odb ]; do \
	  attempt=$$((attempt + 1)); \
	  [ $$attempt -le 4 ] || { echo "$(2): not routed in 4 sessions"; exit 1; }; \
	  mv $@.reroute.odb $@.reroute_in.odb; \
	  log=$(TOP_BUILD)/logs/$(2)_$$attempt.log; \
	  ( cd $(TOP_BUILD) && COHO_ROOT=$(COHO_ROOT) PLATFORM_DIR=$(KIT_DIR) NUM_CORES=$(TOP_CORES) \
	    FLOW_SDC=$(COHO_ROOT)/flow/sdc/coho_sch.sdc FLOW_TEST_PINS_FREE=1 FLOW_CORNERS=ss \
	    FLOW_INPUT_HOLD_MARGIN=$(TOP_INPUT_HOLD_MARGIN) \
	    PORT_VIEW_DIR=$(PORT_VIEW_DIR) TOP_BUILD=$(TOP_BUILD) SPEF_DIR=$(TOP_BUILD)/eco_spef \
	    STAGE_IN=$@.reroute_in.odb STAGE_OUT=$@ REROUTE_ATTEMPT=$$attempt REROUTE_LOG=$$log \
	    openroad -no_init -no_splash -threads $(TOP_CORES) -exit $(TOP_FLOW)/$(1).tcl \
	    > $$log 2>&1 ) || { tail -30 $$log; exit 1; }; \
	  grep -E '^(drc|eco):' $$log || true; \
	done; \
	rm -f $@.reroute_in.odb
	test -f $@
endef

$(TOP_BUILD)/7_4_fill.odb: $(TOP_BUILD)/7_3_eco.odb $(TOP_FLOW)/fill.tcl $(TOP_PORT_LIBERTY) \
	$(COHO_ROOT)/flow/common/eco_route.tcl
	rm -f $@.reroute.odb $@.reroute_in.odb
	$(call top_stage,fill,1,,,REROUTE_LOG=$(TOP_BUILD)/logs/fill.log)
	grep -E '^(drc|eco):' $(TOP_BUILD)/logs/fill.log || true
	$(call top_route_sessions,fill,fill)

# Slew on the final wires, repaired where the ECO rounds' reroutes left it over
$(TOP_BUILD)/7_5_slew.odb: $(TOP_BUILD)/7_4_fill.odb $(TOP_FLOW)/eco_slew.tcl $(TOP_FLOW)/eco_repairs.tcl $(TOP_FLOW)/port_skew.tcl \
	$(TOP_FLOW)/stage_report.tcl $(COHO_ROOT)/flow/common/clock_nets.tcl $(COHO_ROOT)/flow/common/wire_slew.tcl $(COHO_ROOT)/flow/common/extract.tcl $(TOP_PORT_LIBERTY)
	rm -f $@.reroute.odb $@.reroute_in.odb
	$(call extract_spef,$(TOP_BUILD),$(TOP_CORES))
	$(call top_stage,eco_slew,1,ss ff,,REROUTE_LOG=$(TOP_BUILD)/logs/eco_slew.log)
	$(call top_route_sessions,eco_slew,eco_slew)

# Hold on the final wires, after the slew stage's port register moves
# The input paths' minimum delay is put 25 ps earlier (a margin of -25 in
# flow/sdc/coho_sch.sdc's formula): that SDC moves it later by the margin,
# which eases hold, and the stages before this one repaired input hold so
# eased; sign-off then missed 371 input paths by up to 17.4 ps at FF
# (runs/layout_s16.rst). Both corners are loaded, so that the hold buffers
# keep setup at SS: a trial with the fast corner alone put buffers on
# gnt_ready paths into the grant skids' clock-gate enables and left them
# 19.4 ps short at SS. The test pins are held, as in sign-off's functional
# mode; the scan shift checks at the flops are timed all the same.
$(TOP_BUILD)/7_6_hold.odb: $(TOP_BUILD)/7_5_slew.odb $(TOP_FLOW)/eco_slew.tcl $(COHO_ROOT)/flow/common/extract.tcl $(TOP_PORT_LIBERTY)
	rm -f $@.reroute.odb $@.reroute_in.odb
	$(call extract_spef,$(TOP_BUILD),$(TOP_CORES))
	$(call top_stage,eco_slew,0,ss ff,,ECO_HOLD=1 FLOW_INPUT_HOLD_MARGIN=-$(TOP_INPUT_HOLD_MARGIN) REROUTE_LOG=$(TOP_BUILD)/logs/eco_hold.log,eco_hold)
	$(call top_route_sessions,eco_slew,eco_hold)

$(TOP_BUILD)/8_final.odb: $(TOP_BUILD)/7_6_hold.odb $(TOP_FLOW)/final.tcl $(TOP_REPORT) $(TOP_PORT_LIBERTY) \
	$(TOP_FLOW)/eco_repairs.tcl $(COHO_ROOT)/flow/common/wire_slew.tcl
	$(call top_stage,final,0,ss ff)

$(TOP_BUILD)/8_final.v $(TOP_BUILD)/8_final.def: $(TOP_BUILD)/8_final.odb ;

# Constraints of each mode, with the reference pins resolved on the final design
$(TOP_BUILD)/8_final.func.sdc: $(TOP_BUILD)/8_final.odb $(TOP_FLOW)/mode_sdc.tcl $(TOP_PORT_LIBERTY)
	$(call top_stage,mode_sdc,0,ss ff)

$(TOP_BUILD)/8_final.scan_shift.sdc: $(TOP_BUILD)/8_final.odb $(TOP_FLOW)/mode_sdc.tcl $(COHO_ROOT)/flow/sdc/coho_sch_scan.sdc \
	$(TOP_PORT_LIBERTY)
	$(call top_stage,mode_sdc,0,ss ff,$(COHO_ROOT)/flow/sdc/coho_sch_scan.sdc)

# GDS
# The kit's cells of both thresholds and the partition's GDS are merged into the
# routed DEF. The register files inside the partition have no layout in the kit,
# so they may stay empty. Run from the project's Makefile, the partition's final
# views are a prerequisite. Run alone, a partition without GDS stays empty, and
# the merge says so.
ifdef PORT_FINAL
TOP_PORT_GDS := $(PORT_FINAL)/coho_port.gds
TOP_PORT_READY := $(PORT_FINAL)/READY
else
TOP_PORT_GDS := $(wildcard $(COHO_ROOT)/build/coho_port/final/coho_port.gds)
TOP_PORT_READY := $(TOP_PORT_GDS)
endif
TOP_LEFS     := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(KIT_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PORT_VIEW_DIR)/coho_port.lef
TOP_GDS_IN   := $(KIT_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(TOP_PORT_GDS)
TOP_EMPTY    := fakeregfile_.*$(if $(TOP_PORT_GDS),,|coho_port)

$(TOP_BUILD)/8_final.gds: $(TOP_BUILD)/8_final.odb $(TOP_PORT_READY)
	$(if $(TOP_PORT_GDS),,@echo "gds: no partition GDS, coho_port stays empty")
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_DIR)/KLayout/asap7.lyt \
	  --output $(TOP_BUILD)/klayout.lyt --lef-files $(TOP_LEFS) --reference-dir $(TOP_BUILD)
	cd $(TOP_BUILD) && GDS_ALLOW_EMPTY='$(TOP_EMPTY)' klayout -zz -rd design_name=coho_sch \
	  -rd in_def=$(TOP_BUILD)/8_final.def -rd in_files="$(TOP_GDS_IN)" -rd seal_file="" \
	  -rd out_file=$(TOP_BUILD)/8_final.tmp.gds -rd tech_file=$(TOP_BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_BUILD)/logs/gds.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/gds.log; exit 1; }
	mv $(TOP_BUILD)/8_final.tmp.gds $@
	grep -E 'ERROR|WARNING' $(TOP_BUILD)/logs/gds.log || true

.PHONY: top-cts top-grt top-route top-eco top-final top-signoff
top-cts: $(TOP_BUILD)/6_cts.odb
top-grt: $(TOP_BUILD)/7_1_grt.odb
top-route: $(TOP_BUILD)/7_2_route.odb
top-eco: $(TOP_BUILD)/7_3_eco.odb
top-final: $(TOP_BUILD)/8_final.gds $(TOP_BUILD)/8_final.v $(TOP_BUILD)/8_final.func.sdc $(TOP_BUILD)/8_final.scan_shift.sdc

# Sign-off of the top on its final database
TOP_SIGNOFF_OUT ?= $(COHO_ROOT)/build/signoff/top_final
top-signoff: top-final
	cd $(COHO_ROOT) && signoff run signoff/coho_sch.toml -j $(TOP_CORES) --out $(TOP_SIGNOFF_OUT)

$(TOP_BUILD)/reports/place_summary.txt: $(TOP_BUILD)/5_place.odb $(TOP_FLOW)/report.tcl $(TOP_PLACE_LIBERTY)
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
