# Speed grade 1200 (833.3 ps): its own RTL (the 1.1 RTL with speed1200/rtl_*.patch, in order), its own
# constraints (constraints/ with speed1200/constraints.patch), its own flow settings
# (speed1200/config.mk, which includes 1.0's) and hooks, built as flow variant speed1200.
# 1.0's and 1.1's files, stamps and databases are not touched.

SPEED_CONFIG := signoff/dardanelle_gbt_1200.toml
SPEED_VARIANT ?= speed1200
SPEED_DIR := build/speed1200
SPEED_RTL := $(SPEED_DIR)/rtl
SPEED_SDC := $(SPEED_DIR)/constraints
SPEED_JOBS ?= 8
SPEED_RTL_PATCHES := $(sort $(wildcard speed1200/rtl_*.patch))

.PHONY: speed-rtl speed-constraints

# The copies are laid again on every call; their content, not their dates, decides what
# the stamped flow stages redo.
speed-rtl: skip-rtl
	rm -rf $(SPEED_RTL)
	mkdir -p $(SPEED_RTL)
	cp -r $(SKIP_RTL)/. $(SPEED_RTL)/
	for patch in $(SPEED_RTL_PATCHES); do patch -p2 -s -d $(SPEED_RTL) < $$patch; done

speed-constraints:
	rm -rf $(SPEED_SDC)
	mkdir -p $(SPEED_SDC)
	cp constraints/*.sdc constraints/*.tcl $(SPEED_SDC)/
	patch -p1 -s -d $(SPEED_SDC) < speed1200/constraints.patch

# make speed STAGE=place: a flow stage of the speed grade. SPEED_VERILOG names the RTL;
# the trial (SPEED_VARIANT=trial1200 SPEED_TRIAL=1) reads the 1.1 RTL unchanged.
SPEED_TRIAL ?=
SPEED_VERILOG = $(sort $(wildcard $(abspath $(if $(SPEED_TRIAL),$(SKIP_RTL),$(SPEED_RTL)))/*.sv))
SPEED_FLOW_VARS = FLOW_VARIANT=$(SPEED_VARIANT) FLOW_CONFIG=$(FLOW_ROOT)/speed1200/config.mk \
  FLOW_SDC_DIR=$(FLOW_ROOT)/$(SPEED_SDC) SDC_DIR=$(SPEED_SDC) \
  FLOORPLAN_EXTRA="$(SPEED_FLOORPLAN_HOOKS)" PLACE_EXTRA="$(SPEED_PLACE_HOOKS)" \
  CTS_EXTRA="$(SPEED_CTS_HOOKS)" ROUTE_EXTRA="$(SPEED_ROUTE_HOOKS)" \
  ECO_EXTRA="$(SPEED_ECO_HOOKS)" FINAL_EXTRA="$(SPEED_FINAL_HOOKS)"
SPEED_FLOORPLAN_HOOKS = speed1200/pdn.tcl
SPEED_PLACE_HOOKS =
SPEED_CTS_HOOKS =
SPEED_ROUTE_HOOKS =
SPEED_ECO_HOOKS =
SPEED_FINAL_HOOKS =
STAGE ?= place
.PHONY: speed
speed: speed-rtl speed-constraints
	$(MAKE) --no-print-directory $(STAGE) $(SPEED_FLOW_VARS) VERILOG_FILES="$(SPEED_VERILOG)"

# The locked bench of release 1.1 (tb/ with eco/skip/tb.patch, build/skip/src) on the
# speed grade's RTL.
.PHONY: speed-src speed-bench speed-ci-function
speed-src: skip-src speed-rtl speed-constraints

speed-bench: speed-src
	signoff run $(SPEED_CONFIG) --only lock,design,bench --out build/signoff/speed-bench

speed-ci-function: speed-src
	signoff run $(SPEED_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/speed-ci-function \
	  -j $(SPEED_JOBS)

# Static IR drop of the speed grade's grid before a routed database of its own exists: a
# copy of release 1.1's final database (the same function) whose supply wiring
# speed1200/pdn.tcl rebuilds, judged as variant gridswap. Only the grid is the speed
# grade's, while cells, wires and activity are 1.1's.
GRID_SWAP_FROM ?= build/flow/results/asap7/dardanelle_gbt/skip
GRID_SWAP_DIR := build/flow/results/asap7/dardanelle_gbt/gridswap
.PHONY: speed-grid-ir
speed-grid-ir: speed-src
	mkdir -p $(GRID_SWAP_DIR)
	cp $(addprefix $(GRID_SWAP_FROM)/,6_final.v 6_final.sdc 1_2_yosys.v) $(GRID_SWAP_DIR)/
	REGRID_DB=$(GRID_SWAP_FROM)/6_final.odb REGRID_OUT=$(GRID_SWAP_DIR)/6_final.odb \
	  PDN_TCL=speed1200/pdn.tcl MACRO_ROWS_HALO_X=$(lastword $(shell grep '^export MACRO_ROWS_HALO_X' flow/config.mk)) \
	  openroad -exit -no_splash -no_init -threads 4 scripts/regrid.tcl
	signoff run $(SPEED_CONFIG) --only power,ir --out build/signoff/speed-grid-ir -D variant=gridswap -j 4

# IR-drop feed points of the speed grade's grid, under 1.0's bumps
# (signoff/power_sources_1200.toml), from a floorplan of the speed grade
.PHONY: speed-power-sources
speed-power-sources:
	SOURCES_DB=build/flow/results/asap7/dardanelle_gbt/$(SPEED_VARIANT)/2_floorplan.odb BUMP_PITCH_UM=$(BUMP_PITCH_UM) \
	  SOURCES_FILE=signoff/power_sources_1200.toml openroad -exit -no_splash -no_init scripts/power_sources.tcl
