# Flow stages of dardanelle_gbt, included by the top-level Makefile.
#
# OpenROAD-flow-scripts judges rebuilds by file dates, which mean nothing in a fresh
# checkout. Each stage here keeps a stamp with a sha256 of its inputs' content (the
# previous stage's stamp, its files and the make variables) and calls the flow's
# unconditional do- targets only when that sum has changed.

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(FLOW_ROOT)/build/flow
FLOW_VARIANT ?= base
NUM_CORES ?= 8
# The design configuration and the constraints' folder; the speed grade names its own
# (speed1200/speed1200.mk), and these defaults leave the stamps of 1.0 and 1.1 as they were.
FLOW_CONFIG ?= $(FLOW_ROOT)/flow/config.mk
FLOW_SDC_DIR ?= $(FLOW_ROOT)/constraints

# The platform sets DONT_USE_CELLS with '=', so it must come on the command line. DFFHQx4
# has no scan twin; SDF* stays barred in synthesis only, so that repair can size scan flops.
PLATFORM_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG*
SYNTH_DONT_USE := $(PLATFORM_DONT_USE) SDF* DFFHQx4_ASAP7*
FLOW_DONT_USE := $(PLATFORM_DONT_USE) DFFHQx4_ASAP7*

FLOW_RTL := $(if $(VERILOG_FILES),$(VERILOG_FILES),$(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv)))
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/dardanelle_gbt/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/dardanelle_gbt/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/dardanelle_gbt/$(FLOW_VARIANT)
FLOW_STAMPS = $(FLOW_WORK)/stamps/$(FLOW_VARIANT)

# FLOW_EXTRA_VARS passes further settings to the flow for one run, and counts in the stamps.
ORFS_VARS = DESIGN_CONFIG=$(FLOW_CONFIG) PROJECT_ROOT=$(FLOW_ROOT) \
  WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) \
  VERILOG_FILES="$(FLOW_RTL)" $(FLOW_EXTRA_VARS)
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(ORFS_VARS)
ORFS = cd $(FLOW_ROOT) && $(ORFS_MAKE)

# inputs of each stage besides the previous stamp
# (*_EXTRA: a variant's own hooks, empty for 1.0 and 1.1)
SYNTH_INPUTS = $(FLOW_RTL) $(wildcard $(FLOW_SDC_DIR)/*) $(FLOW_CONFIG) $(SYNTH_EXTRA)
FLOORPLAN_INPUTS = $(addprefix $(FLOW_ROOT)/flow/,floorplan.tcl pins.tcl macros.tcl scan_replace.tcl pdn.tcl) $(FLOORPLAN_EXTRA)
PLACE_INPUTS = $(addprefix $(FLOW_ROOT)/flow/,global_place_post.tcl scan_procs.tcl scan_stitch.tcl detail_place_post.tcl) $(PLACE_EXTRA)
CTS_INPUTS = $(addprefix $(FLOW_ROOT)/flow/,cts_pre.tcl cts_post.tcl scan_restitch.tcl canonical.tcl) $(CTS_EXTRA)
ROUTE_INPUTS = $(addprefix $(FLOW_ROOT)/flow/,route_pre.tcl canonical.tcl) $(ROUTE_EXTRA)
ECO_INPUTS = $(addprefix $(FLOW_ROOT)/flow/,eco_extract.tcl eco_load.tcl eco.tcl eco_cells.tcl eco_route.tcl eco_slew.tcl) $(ECO_EXTRA)
FINAL_INPUTS = $(FLOW_ROOT)/flow/final_pre.tcl $(FINAL_EXTRA)

# $(call flow_stage,name,previous,files,do-targets,result): run the targets when the sum
# of the previous stamp, the files, the variables and the tools' versions differs from the
# stamp, or the result is missing. The stamp is removed first, so a failed stage is redone
# next time.
define flow_stage
	@mkdir -p $(FLOW_STAMPS)
	@for input in $(if $(2),$(FLOW_STAMPS)/$(2)) $(3); do \
	  test -f $$input || { echo "$(1): missing input $$input"; exit 1; }; \
	done; \
	tools=$$(yosys -V && openroad -version) || { echo "$(1): yosys or openroad missing"; exit 1; }; \
	sum=$$({ echo '$(ORFS_VARS) $(SYNTH_DONT_USE) $(FLOW_DONT_USE)' "$$tools"; \
	  cat $(if $(2),$(FLOW_STAMPS)/$(2)) $(3) /dev/null; } | sha256sum | cut -c1-64); \
	if [ -f $(FLOW_STAMPS)/$(1) ] && [ "$$(cat $(FLOW_STAMPS)/$(1))" = "$$sum" ] \
	   && [ -f $(FLOW_RESULTS)/$(5) ]; then \
	  echo "$(1): up to date"; \
	else \
	  rm -f $(FLOW_STAMPS)/$(1) && \
	  $(ORFS) $(4) && \
	  echo $$sum > $(FLOW_STAMPS)/$(1); \
	fi
endef

.PHONY: synth floorplan place cts route eco final flow-ci flow-check flow-cells flow-image

synth:
	@test -n "$(FLOW_RTL)" || { echo "synth: no RTL in rtl/"; exit 1; }
	@rm -f $(FLOW_RESULTS)/clock_period.txt
	$(call flow_stage,synth,,$(SYNTH_INPUTS),"DONT_USE_CELLS=$(SYNTH_DONT_USE)" do-yosys-canonicalize do-yosys do-1_synth,1_synth.odb)

floorplan: synth
	$(call flow_stage,floorplan,synth,$(FLOORPLAN_INPUTS),"DONT_USE_CELLS=$(FLOW_DONT_USE)" do-floorplan,2_floorplan.odb)

place: floorplan
	$(call flow_stage,place,floorplan,$(PLACE_INPUTS),"DONT_USE_CELLS=$(FLOW_DONT_USE)" do-place,3_place.odb)

cts: place
	$(call flow_stage,cts,place,$(CTS_INPUTS),"DONT_USE_CELLS=$(FLOW_DONT_USE)" do-cts,4_cts.odb)

route: cts
	$(call flow_stage,route,cts,$(ROUTE_INPUTS),"DONT_USE_CELLS=$(FLOW_DONT_USE)" do-route,5_route.odb)

# The ECO stage takes the routed and filled database to 6_1_fill.odb, which the finishing
# stage reads in place of the flow's own fill step: threshold-voltage swaps (eco.tcl), then
# delay cells for the hold that they leave (eco_cells.tcl, a session for each mode and
# corner), then the route of those cells (eco_route.tcl), then, on a new extraction of
# that route, faster flavours for the drivers of pins over their slew limit, with hold
# through them checked at the fast corner (eco_slew.tcl). Without delay cells the route
# step copies its input.
ECO_RUN = "DONT_USE_CELLS=$(FLOW_DONT_USE)" run
# $(call eco_session,mode,corner,step,input,output[,script[,variables]])
eco_session = $(ORFS_MAKE) $(ECO_RUN) RUN_SCRIPT=$(FLOW_ROOT)/flow/$(if $(6),$(6),eco.tcl) \
  ECO_MODE=$(1) CORNERS=$(2) ECO_CORNER=$(2) ECO_STEP=$(3) \
  ECO_INPUT=$(4) ECO_OUTPUT=$(5) RUN_LOG_NAME_STEM=5_4_eco_$(1)_$(2)_$(3) $(7)
# $(call eco_route,input,output,log stem[,variables]): the route of new cells by
# flow/eco_route.tcl, first with the near scope; where the router stops with DRT-1231 (a
# pin without access point), again with every signal net routed afresh (scope all, log
# stem_all). Any other failure stops the stage.
eco_route = { $(ORFS_MAKE) $(ECO_RUN) RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_route.tcl ECO_INPUT=$(1) \
    ECO_OUTPUT=$(2) ECO_ROUTE_SCOPE=near RUN_LOG_NAME_STEM=$(3) $(4) \
  || { grep -q 'DRT-1231' $(FLOW_LOGS)/$(3).log \
    && echo "$(3): the near scope stopped with DRT-1231; routing every net afresh" \
    && $(ORFS_MAKE) $(ECO_RUN) RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_route.tcl ECO_INPUT=$(1) \
      ECO_OUTPUT=$(2) ECO_ROUTE_SCOPE=all RUN_LOG_NAME_STEM=$(3)_all $(4); }; }
# ECO_ROUTED_TCL names a variant's script for the swaps again on the extraction of the
# stage's own route (the speed grade's speed1200/eco_routed.tcl); 1.0 and 1.1 have none.
# Its first session (step ports) is the variant's clock step on that extraction, whose
# database the swaps start from. Its sessions log as 5_4_eco_routed_MODE_CORNER_STEP.
ECO_ROUTED_TCL ?=
ECO_ROUTED_LAST = $(if $(ECO_ROUTED_TCL),5_4_eco_9f.odb,5_4_eco_9.odb)
eco_routed = $(call eco_session,$(1),$(2),$(3),$(4),$(5),$(ECO_ROUTED_TCL),ECO_SPEF=5_4_eco_routed.spef \
  RUN_LOG_NAME_STEM=5_4_eco_routed_$(1)_$(2)_$(3))
# ECO_AFTER names the stage that gives 5_route.odb: the route, or a functional ECO's.
ECO_AFTER ?= route
# ECO_FIRST_TCL names a variant's own first step, a session on the extracted route whose
# database the swaps then start from; 1.0 and 1.1 have none.
ECO_FIRST_TCL ?=
ECO_START = $(if $(ECO_FIRST_TCL),5_4_eco_0.odb,5_route.odb)
eco: $(ECO_AFTER)
	$(call flow_stage,eco,$(ECO_AFTER),$(ECO_INPUTS),"DONT_USE_CELLS=$(FLOW_DONT_USE)" run \
	  RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_extract.tcl ECO_INPUT=5_route.odb RUN_LOG_NAME_STEM=5_4_eco_extract \
	  $(if $(ECO_FIRST_TCL),&& $(call eco_session,func,slow,first,5_route.odb,5_4_eco_0.odb,$(ECO_FIRST_TCL))) \
	  && $(call eco_session,func,fast,survey,$(ECO_START),) \
	  && $(call eco_session,func,slow,repair,$(ECO_START),5_4_eco_1.odb) \
	  && $(call eco_session,func,fast,repair,5_4_eco_1.odb,5_4_eco_2.odb) \
	  && $(call eco_session,shift,fast,survey,5_4_eco_2.odb,) \
	  && $(call eco_session,shift,slow,repair,5_4_eco_2.odb,5_4_eco_3.odb) \
	  && $(call eco_session,shift,fast,repair,5_4_eco_3.odb,5_4_eco_4.odb) \
	  && $(call eco_session,func,fast,cells,5_4_eco_4.odb,5_4_eco_5.odb,eco_cells.tcl) \
	  && $(call eco_session,func,slow,cells,5_4_eco_5.odb,5_4_eco_6.odb,eco_cells.tcl) \
	  && $(call eco_session,shift,fast,cells,5_4_eco_6.odb,5_4_eco_7.odb,eco_cells.tcl) \
	  && $(call eco_session,shift,slow,cells,5_4_eco_7.odb,5_4_eco_8.odb,eco_cells.tcl) \
	  && $(call eco_route,5_4_eco_8.odb,5_4_eco_9.odb,5_4_eco_route) \
	  && $(ORFS_MAKE) $(ECO_RUN) RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_extract.tcl ECO_INPUT=5_4_eco_9.odb \
	    ECO_SPEF=5_4_eco_routed.spef RUN_LOG_NAME_STEM=5_4_eco_extract_routed \
	  $(if $(ECO_ROUTED_TCL),&& $(call eco_routed,func,slow,ports,5_4_eco_9.odb,5_4_eco_9p.odb) \
	    && $(call eco_routed,func,fast,survey,5_4_eco_9p.odb,) \
	    && $(call eco_routed,func,slow,repair,5_4_eco_9p.odb,5_4_eco_9a.odb) \
	    && $(call eco_routed,func,fast,repair,5_4_eco_9a.odb,5_4_eco_9b.odb) \
	    && $(call eco_routed,shift,fast,survey,5_4_eco_9b.odb,) \
	    && $(call eco_routed,shift,slow,repair,5_4_eco_9b.odb,5_4_eco_9c.odb) \
	    && $(call eco_routed,shift,fast,repair,5_4_eco_9c.odb,5_4_eco_9d.odb) \
	    && $(call eco_routed,func,fast,capture,5_4_eco_9d.odb,5_4_eco_9e.odb) \
	    && $(call eco_routed,shift,fast,capture,5_4_eco_9e.odb,5_4_eco_9f.odb)) \
	  && $(call eco_session,func,slow,mend,$(ECO_ROUTED_LAST),5_4_eco_10.odb,eco_slew.tcl,ECO_SPEF=5_4_eco_routed.spef) \
	  && $(call eco_session,shift,slow,mend,5_4_eco_10.odb,6_1_fill.odb,eco_slew.tcl,ECO_SPEF=5_4_eco_routed.spef) \
	  && $(call eco_session,func,fast,check,6_1_fill.odb,,eco_slew.tcl,ECO_SPEF=5_4_eco_routed.spef) \
	  && $(call eco_session,shift,fast,check,6_1_fill.odb,,eco_slew.tcl,ECO_SPEF=5_4_eco_routed.spef) \
	  && cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_RESULTS)/6_1_fill.sdc,6_1_fill.odb)

final: eco
	$(call flow_stage,final,eco,$(FINAL_INPUTS),"DONT_USE_CELLS=$(FLOW_DONT_USE)" do-6_final.sdc do-6_report do-gds,6_final.gds)

# CI: the flow through placement, then the checks. flow-check alone judges the databases
# named by CHECK_DB and CHECK_FLOORPLAN_DB, by default this variant's.
CHECK_DB ?= $(FLOW_RESULTS)/3_place.odb
CHECK_FLOORPLAN_DB ?= $(FLOW_RESULTS)/2_floorplan.odb
CHECK_RUN = cd $(FLOW_ROOT) && CHECK_DB=$(CHECK_DB) CHECK_FLOORPLAN_DB=$(CHECK_FLOORPLAN_DB)

flow-ci: place
	@$(MAKE) --no-print-directory -f $(FLOW_ROOT)/flow/flow.mk flow-check

flow-check:
	@test -f $(CHECK_DB) && test -f $(CHECK_FLOORPLAN_DB) || { echo "flow-check: no database"; exit 1; }
	@status=0; \
	for mode in flow func shift; do \
	  $(CHECK_RUN) CHECK_MODE=$$mode $(ORFS_MAKE) "DONT_USE_CELLS=$(FLOW_DONT_USE)" run \
	    RUN_SCRIPT=$(FLOW_ROOT)/flow/check_constraints.tcl RUN_LOG_NAME_STEM=check_$$mode \
	    > /dev/null || { echo "flow-check: constraints in $$mode fail, see $(FLOW_LOGS)/check_$$mode.log"; status=1; }; \
	done; \
	$(CHECK_RUN) $(ORFS_MAKE) "DONT_USE_CELLS=$(FLOW_DONT_USE)" run \
	  RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  > /dev/null || status=1; \
	grep -E "^(pass|FAIL|note)" $(FLOW_LOGS)/check_floorplan.log; \
	if grep -E "\[(WARNING|ERROR) STA-0[0-9]+\]" $(FLOW_LOGS)/[1-3]_*.log; then \
	  echo "flow-check: the flow's logs show constraint warnings"; status=1; \
	fi; \
	if [ $$status -ne 0 ]; then echo "flow-check: FAIL"; exit 1; fi; \
	echo "flow-check: PASS"

# Cells by unit in a stage's database (COUNT_STAGE, default the synthesized netlist).
COUNT_STAGE ?= 1_synth
COUNT_SPLIT ?= scanner/gain scanner/gain/left_divide scanner/gain/right_divide
flow-cells:
	@cd $(FLOW_ROOT) && COUNT_DB=$(FLOW_RESULTS)/$(COUNT_STAGE).odb COUNT_SPLIT="$(COUNT_SPLIT)" openroad -exit -no_splash -no_init \
	  scripts/count_cells.tcl 2>&1 | sed -n '/^\.\. list-table/,$$p'

# Placement picture for runs/, cells coloured by unit.
IMAGE_STAGE ?= 3_place
IMAGE_FILE ?= $(FLOW_REPORTS)/$(IMAGE_STAGE).png
IMAGE_UNITS ?= lanes* ingress/* parent_store/* hist_port/* scanner/gain/* scanner/* ring/* sequencer/*
flow-image:
	@cd $(FLOW_ROOT) && QT_QPA_PLATFORM=offscreen IMAGE_DB=$(FLOW_RESULTS)/$(IMAGE_STAGE).odb \
	  IMAGE_FILE=$(IMAGE_FILE) IMAGE_UNITS="$(IMAGE_UNITS)" openroad -gui -no_splash -no_init \
	  flow/placement_image.tcl > $(FLOW_LOGS)/image.log 2>&1 && echo "$(IMAGE_FILE)"
