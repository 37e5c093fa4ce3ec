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
# the speed grade's gain unit latency (the divider keeps 15)
SPEED_GAIN_LATENCY := 23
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
  ECO_EXTRA="$(SPEED_ECO_HOOKS)" FINAL_EXTRA="$(SPEED_FINAL_HOOKS)" \
  ECO_FIRST_TCL=../speed1200/eco_port_clocks.tcl ECO_ROUTED_TCL=../speed1200/eco_routed.tcl
SPEED_FLOORPLAN_HOOKS = $(FLOW_ROOT)/speed1200/pdn.tcl
SPEED_PLACE_HOOKS = $(addprefix $(FLOW_ROOT)/speed1200/,global_place_post.tcl spares.tcl)
SPEED_CTS_HOOKS = $(addprefix $(FLOW_ROOT)/speed1200/,cts_edge.tcl cts_port_hold.tcl)
SPEED_ROUTE_HOOKS =
SPEED_ECO_HOOKS = $(addprefix $(FLOW_ROOT)/speed1200/,eco_port_clocks.tcl eco_routed.tcl)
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

# Worst setup path of each class, SS, func mode, on a placed or clock-tree database
CLASSES_STAGE ?= 3_place
CLASSES_DB ?= $(FLOW_WORK)/results/asap7/dardanelle_gbt/$(SPEED_VARIANT)/$(CLASSES_STAGE).odb
.PHONY: speed-paths
speed-paths: speed-constraints
	@test -f $(CLASSES_DB) || { echo "path_classes: FAIL, no $(CLASSES_DB)"; exit 1; }
	@cd $(FLOW_ROOT) && CLASSES_DB=$(CLASSES_DB) SDC_DIR=$(SPEED_SDC) $(ORFS_MAKE) FLOW_VARIANT=$(SPEED_VARIANT) \
	  DESIGN_CONFIG=$(FLOW_ROOT)/speed1200/config.mk "DONT_USE_CELLS=$(FLOW_DONT_USE)" run \
	  RUN_SCRIPT=$(FLOW_ROOT)/speed1200/path_classes.tcl RUN_LOG_NAME_STEM=path_classes_$(CLASSES_STAGE) > /dev/null \
	  || { echo "path_classes: FAIL, see the run's log"; exit 1; }
	@sed -n '/^path classes at/,/^path_classes:/p' $(FLOW_WORK)/logs/asap7/dardanelle_gbt/$(SPEED_VARIANT)/path_classes_$(CLASSES_STAGE).log

# unit benches on the speed grade's RTL at its latencies
.PHONY: speed-unit
speed-unit: speed-rtl
	$(MAKE) --no-print-directory unit-gain unit-div UNIT_RTL=$(SPEED_RTL) UNIT_BUILD=build/unit-speed1200 \
	  UNIT_GAIN_LATENCY=$(SPEED_GAIN_LATENCY)

# Spare cells in a database: the count by kind and region with its checks, and the list
# for the integration notes. DB names the database, by default the variant's final one.
SPARE_DB = $(if $(filter command line,$(origin DB)),$(DB),$(FLOW_WORK)/results/asap7/dardanelle_gbt/$(SPEED_VARIANT)/6_final.odb)
SPARE_BAD_DB ?= $(FLOW_WORK)/results/asap7/dardanelle_gbt/skip/6_final.odb
SPARE_LIST ?= doc/spares_1200.rst
.PHONY: speed-spares speed-spares-bad speed-spare-list
speed-spares:
	@test -f $(SPARE_DB) || { echo "speed-spares: FAIL, no $(SPARE_DB)"; exit 1; }
	SPARE_DB=$(SPARE_DB) openroad -exit -no_splash -no_init speed1200/count_spares.tcl 2>&1 \
	  | grep -v '^\[INFO ODB'

# Release 1.1 has no spares, so the count must fail on its database, on the count floor.
speed-spares-bad:
	@test -f $(SPARE_BAD_DB) || { echo "speed-spares-bad: FAIL, no $(SPARE_BAD_DB)"; exit 1; }
	@mkdir -p $(SPEED_DIR)
	@if SPARE_DB=$(SPARE_BAD_DB) openroad -exit -no_splash -no_init speed1200/count_spares.tcl \
	    > $(SPEED_DIR)/spares_bad.log 2>&1; then \
	  echo "speed-spares-bad: FAIL, the count passes on $(SPARE_BAD_DB)"; exit 1; \
	fi; \
	grep '^FAIL: 0 spares' $(SPEED_DIR)/spares_bad.log \
	  || { echo "speed-spares-bad: FAIL, the count did not fail on its floor"; exit 1; }; \
	echo "speed-spares-bad: PASS, the count fails without spares"

speed-spare-list:
	@test -f $(SPARE_DB) || { echo "speed-spare-list: FAIL, no $(SPARE_DB)"; exit 1; }
	SPARE_DB=$(SPARE_DB) SPARE_DB_NAME="$(patsubst $(FLOW_WORK)/%,build/flow/%,$(SPARE_DB))" SPARE_LIST=$(SPARE_LIST) \
	  openroad -exit -no_splash -no_init speed1200/list_spares.tcl 2>&1 | grep -v '^\[INFO ODB'

# FF hold need of the ingress ports split into skew, OCV, uncertainty and library hold
INGRESS_DB ?= $(FLOW_WORK)/results/asap7/dardanelle_gbt/$(SPEED_VARIANT)/4_cts.odb
.PHONY: speed-ingress
speed-ingress: speed-constraints
	@test -f $(INGRESS_DB) || { echo "ingress_hold: FAIL, no $(INGRESS_DB)"; exit 1; }
	@cd $(FLOW_ROOT) && INGRESS_DB=$(INGRESS_DB) SDC_DIR=$(SPEED_SDC) $(ORFS_MAKE) FLOW_VARIANT=$(SPEED_VARIANT) \
	  DESIGN_CONFIG=$(FLOW_ROOT)/speed1200/config.mk "DONT_USE_CELLS=$(FLOW_DONT_USE)" run \
	  RUN_SCRIPT=$(FLOW_ROOT)/speed1200/ingress_hold.tcl RUN_LOG_NAME_STEM=ingress_hold > /dev/null \
	  || { echo "ingress_hold: FAIL, see the run's log"; exit 1; }
	@$(PYTHON) speed1200/ingress_hold.py $(FLOW_WORK)/logs/asap7/dardanelle_gbt/$(SPEED_VARIANT)/ingress_hold.log

# Sign-off of the speed grade and the own checks on its final database. Its [frozen]
# table starts from release 1.1's final database, which skip-final builds.
SPEED_OUT = build/signoff/dardanelle_gbt_1200
SPEED_RESULTS = $(FLOW_WORK)/results/asap7/dardanelle_gbt/$(SPEED_VARIANT)
SPEED_CHECKS = FLOW_VARIANT=$(SPEED_VARIANT) FLOW_CONFIG=$(FLOW_ROOT)/speed1200/config.mk SDC_DIR=$(SPEED_SDC)
.PHONY: speed-final speed-views speed-views-handoff speed-own-checks speed-signoff
speed-final:
	$(MAKE) --no-print-directory speed STAGE=final

speed-views:
	$(MAKE) --no-print-directory views $(SPEED_CHECKS)

speed-views-handoff:
	$(MAKE) --no-print-directory views-handoff $(SPEED_CHECKS)

speed-own-checks: speed-constraints
	status=0; \
	$(MAKE) own-checks $(SPEED_CHECKS) SIGNOFF_OUT=$(SPEED_OUT) XCHECK_OUT=build/xcheck-speed1200 \
	  CHECK_FLOORPLAN_DB=$(SPEED_RESULTS)/2_floorplan.odb || status=1; \
	$(MAKE) speed-spares DB=$(SPEED_RESULTS)/6_final.odb || status=1; \
	$(MAKE) speed-spares-bad || status=1; \
	echo "speed-own-checks: $$([ $$status -eq 0 ] && echo pass || echo FAIL)"; \
	exit $$status

speed-signoff: speed-src skip-final
	$(MAKE) --no-print-directory speed-final
	views=0; \
	$(MAKE) speed-views || views=1; \
	status=0; \
	signoff run $(SPEED_CONFIG) --out $(SPEED_OUT) -j $(SIGNOFF_JOBS) || status=$$?; \
	own=0; \
	$(MAKE) speed-own-checks || own=1; \
	echo "speed-signoff: views $$([ $$views -eq 0 ] && echo pass || echo FAIL), sign-off run exit $$status," \
	  "own checks $$([ $$own -eq 0 ] && echo pass || echo FAIL)"; \
	[ $$views -eq 0 ] && [ $$status -eq 0 ] && [ $$own -eq 0 ]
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

# CI: the speed grade's flow through placement with the constraint, floorplan and spare
# checks, and early sign-off on its placed database
.PHONY: speed-flow-ci speed-early
speed-flow-ci:
	$(MAKE) --no-print-directory speed STAGE=place
	$(MAKE) --no-print-directory flow-check $(SPEED_CHECKS)
	$(MAKE) --no-print-directory speed-spares DB=$(SPEED_RESULTS)/3_place.odb

speed-early: speed-src
	signoff run $(SPEED_CONFIG) --early $(SPEED_RESULTS)/3_place.odb --out build/signoff/speed-early -j 8

# Lockstep of the 1.1 RTL and the speed grade's RTL: both tops on one random stimulus
# (records, parents of right and wrong length, hout back-pressure, ring starts of root and
# other nodes, core and ring resets), every pin compared on every edge of either clock, and
# the scan reads, the parent banks' ports, the hin pop and the lanes' read ports compared on
# every core edge. The 1.1 copy has its modules renamed v11_*.
LOCKSTEP_DIR := $(SPEED_DIR)/lockstep
LOCKSTEP_SEEDS ?= 1 2 3 4 5 6 7 8
LOCKSTEP_CYCLES ?= 2000000
# The lockstep takes the cycle-exact changes only. The gain stages add two cycles to the
# results by design, and the unit benches and the locked bench judge them.
LOCKSTEP_PATCHES := speed1200/rtl_1_scan_read.patch speed1200/rtl_3_hin_ready.patch
LOCKSTEP_COPY := $(LOCKSTEP_DIR)/rtl
LOCKSTEP_RTL ?= $(LOCKSTEP_COPY)
LOCKSTEP_BUILD ?= $(LOCKSTEP_DIR)/build
LOCKSTEP_FLAGS := --binary --timing --timescale 1ps/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
  --top-module lockstep_tb

.PHONY: speed-lockstep-rtl speed-lockstep speed-lockstep-mutants
speed-lockstep-rtl: skip-rtl
	rm -rf $(LOCKSTEP_COPY)
	mkdir -p $(LOCKSTEP_COPY)
	cp -r $(SKIP_RTL)/. $(LOCKSTEP_COPY)/
	for patch in $(LOCKSTEP_PATCHES); do patch -p2 -s -d $(LOCKSTEP_COPY) < $$patch; done

speed-lockstep: speed-lockstep-rtl
	rm -rf $(LOCKSTEP_DIR)/reference $(LOCKSTEP_BUILD)
	mkdir -p $(LOCKSTEP_DIR)/reference
	for file in $(SKIP_RTL)/*.sv; do \
	  sed -E 's/\b(dardanelle_gbt|gbt_[a-z0-9_]+)\b/v11_\1/g' $$file > $(LOCKSTEP_DIR)/reference/$$(basename $$file); \
	done
	verilator $(LOCKSTEP_FLAGS) --Mdir $(LOCKSTEP_BUILD) -o lockstep \
	  $(LOCKSTEP_DIR)/reference/*.sv $(LOCKSTEP_RTL)/*.sv $(LOCKSTEP_RTL)/models/*.sv \
	  tests/scan/ICGx1_ASAP7_75t_R.sv speed1200/lockstep/lockstep_tb.sv > $(LOCKSTEP_BUILD).log 2>&1
	for seed in $(LOCKSTEP_SEEDS); do \
	  echo "seed $$seed"; \
	  $(LOCKSTEP_BUILD)/lockstep +seed=$$seed +cycles=$(LOCKSTEP_CYCLES) > $(LOCKSTEP_BUILD)-$$seed.log 2>&1 \
	    || { grep 'lockstep:' $(LOCKSTEP_BUILD)-$$seed.log; exit 1; }; \
	  grep 'lockstep:' $(LOCKSTEP_BUILD)-$$seed.log; \
	done

# Each mutant of the speed grade's RTL must fail the lockstep: the parent store registering
# the scanner's present read (one cycle late), and the read decided from the present
# hout ready instead of the next one.
LOCKSTEP_MUTANT_late := s/\.next_scan_read    \(next_parent_read\)/.next_scan_read    (read_issue \& ~root)/; \
  s/\.next_scan_group   \(next_read_group\)/.next_scan_group   (read_group)/; \
  s/\.next_scan_bin     \(next_read_bin\)/.next_scan_bin     (read_bin)/
LOCKSTEP_MUTANT_ready := s/next_sibling_valid, next_beat_ready\)/next_sibling_valid, beat_ready)/
LOCKSTEP_MUTANT_taken := s/~index_last \| ~full_after_release\[~write_slot\]/~index_last | ~full_after_release[write_slot]/

speed-lockstep-mutants: speed-lockstep-rtl
	for mutant in late ready taken; do \
	  rm -rf $(LOCKSTEP_DIR)/mutant-$$mutant; \
	  cp -r $(LOCKSTEP_COPY) $(LOCKSTEP_DIR)/mutant-$$mutant; \
	done
	sed -E -i '$(LOCKSTEP_MUTANT_late)' $(LOCKSTEP_DIR)/mutant-late/dardanelle_gbt.sv
	sed -E -i '$(LOCKSTEP_MUTANT_ready)' $(LOCKSTEP_DIR)/mutant-ready/gbt_scanner.sv
	sed -E -i '$(LOCKSTEP_MUTANT_taken)' $(LOCKSTEP_DIR)/mutant-taken/gbt_parent_store.sv
	for mutant in late ready taken; do \
	  if diff -q $(LOCKSTEP_COPY) $(LOCKSTEP_DIR)/mutant-$$mutant > /dev/null; then \
	    echo "lockstep mutant $$mutant: the edit matched nothing"; exit 1; \
	  fi; \
	  if $(MAKE) --no-print-directory speed-lockstep LOCKSTEP_SEEDS=1 \
	      LOCKSTEP_RTL=$(LOCKSTEP_DIR)/mutant-$$mutant LOCKSTEP_BUILD=$(LOCKSTEP_DIR)/build-$$mutant; then \
	    echo "lockstep mutant $$mutant: NOT caught"; exit 1; \
	  fi; \
	  grep -q 'MISMATCH' $(LOCKSTEP_DIR)/build-$$mutant-1.log; \
	  echo "lockstep mutant $$mutant: caught"; \
	done

# Bounded formal miter of the scan read path (speed1200/lockstep/scan_miter.sv): the 1.1
# scanner, histogram port and parent store against the speed grade's, every output and the
# parent banks' ports equal in every cycle up to the depth in scan_miter.sby (16 cycles
# from an all-zero state, 4 to 14 minutes). The gain pipeline and the clock gate are
# replaced by stand-ins (formal_stubs.sv), and the parent banks by a bank whose read
# data repeat the address read (formal_bank.sv).
FORMAL_DIR ?= $(SPEED_DIR)/formal
FORMAL_COPY := $(SPEED_DIR)/formal-rtl
FORMAL_RTL ?= $(FORMAL_COPY)
FORMAL_UNITS := gbt_scanner gbt_hist_port gbt_parent_store gbt_parent_ram

.PHONY: speed-formal-rtl speed-formal speed-formal-mutant
speed-formal-rtl: skip-rtl
	rm -rf $(FORMAL_COPY)
	mkdir -p $(FORMAL_COPY)
	cp -r $(SKIP_RTL)/. $(FORMAL_COPY)/
	patch -p2 -s -d $(FORMAL_COPY) < speed1200/rtl_1_scan_read.patch

speed-formal: speed-formal-rtl
	rm -rf $(FORMAL_DIR)
	mkdir -p $(FORMAL_DIR)
	for unit in $(FORMAL_UNITS); do \
	  sed -E 's/\b(gbt_[a-z0-9_]+)\b/v11_\1/g' $(SKIP_RTL)/$$unit.sv > $(FORMAL_DIR)/v11_$$unit.sv; \
	  cp $(FORMAL_RTL)/$$unit.sv $(FORMAL_DIR)/; \
	done
	sed -E 's/\b(gbt_[a-z0-9_]+)\b/v11_\1/g' speed1200/lockstep/formal_stubs.sv > $(FORMAL_DIR)/v11_formal_stubs.sv
	cp speed1200/lockstep/formal_stubs.sv speed1200/lockstep/formal_bank.sv speed1200/lockstep/scan_miter.sv \
	  speed1200/lockstep/scan_miter.sby $(FORMAL_DIR)/
	cd $(FORMAL_DIR) && status=0 && { sby -f scan_miter.sby > sby.log || status=$$?; } && \
	  { grep -E 'summary|DONE' sby.log || true; } && exit $$status

# The miter must fail on the mutant that decides the read from the present hout ready.
speed-formal-mutant: speed-formal-rtl
	rm -rf $(SPEED_DIR)/formal-mutant-rtl
	cp -r $(FORMAL_COPY) $(SPEED_DIR)/formal-mutant-rtl
	sed -E -i '$(LOCKSTEP_MUTANT_ready)' $(SPEED_DIR)/formal-mutant-rtl/gbt_scanner.sv
	if diff -q $(FORMAL_COPY) $(SPEED_DIR)/formal-mutant-rtl > /dev/null; then \
	  echo "formal mutant ready: the edit matched nothing"; exit 1; \
	fi
	if $(MAKE) --no-print-directory speed-formal FORMAL_RTL=$(SPEED_DIR)/formal-mutant-rtl \
	    FORMAL_DIR=$(SPEED_DIR)/formal-mutant; then \
	  echo "formal mutant ready: NOT caught"; exit 1; \
	fi
	grep -q 'DONE (FAIL' $(SPEED_DIR)/formal-mutant/sby.log
	echo "formal mutant ready: caught"

# Picture of a speed grade database for runs/: cells by unit as in the 1.0 units picture,
# the SRAM banks outlined and every spare cluster ringed. SPEED_IMAGE_DB takes a path or
# the name of a database of the variant's results (4_cts.odb). Under -gui, openroad exits
# with status 0 even when the script calls exit 1, so its FAIL line and the picture are
# checked as well.
SPEED_IMAGE_DB ?= $(SPEED_RESULTS)/6_final.odb
SPEED_IMAGE_PATH = $(if $(findstring /,$(SPEED_IMAGE_DB)),$(SPEED_IMAGE_DB),$(SPEED_RESULTS)/$(SPEED_IMAGE_DB))
SPEED_IMAGE_OUT ?= build/images/speed1200.png
# the run named on the picture (runs/table.csv)
SPEED_IMAGE_RUN ?= $(notdir $(patsubst %/,%,$(dir $(SPEED_IMAGE_PATH))))
SPEED_IMAGE_RAW = $(dir $(SPEED_IMAGE_OUT))raw/$(notdir $(SPEED_IMAGE_OUT))
SPEED_IMAGE_LOG = $(SPEED_IMAGE_OUT:.png=.log)
.PHONY: speed-image
speed-image:
	@test -f $(SPEED_IMAGE_PATH) || { echo "speed-image: FAIL, no $(SPEED_IMAGE_PATH)"; exit 1; }
	@mkdir -p $(dir $(SPEED_IMAGE_RAW))
	@rm -f $(SPEED_IMAGE_RAW) $(SPEED_IMAGE_OUT)
	@status=0; \
	QT_QPA_PLATFORM=offscreen IMAGES_DB=$(SPEED_IMAGE_PATH) IMAGES_OUT=$(SPEED_IMAGE_RAW) \
	  IMAGES_RUN="run $(SPEED_IMAGE_RUN), $(notdir $(SPEED_IMAGE_PATH)), commit $(IMAGES_COMMIT)" \
	  timeout 600 openroad -gui -no_splash -no_init -threads 2 speed1200/speed_image.tcl \
	  > $(SPEED_IMAGE_LOG) 2>&1 || status=$$?; \
	grep '^layout_images:' $(SPEED_IMAGE_LOG) || true; \
	if [ $$status -ne 0 ] || grep -q '^layout_images: FAIL' $(SPEED_IMAGE_LOG) || [ ! -s $(SPEED_IMAGE_RAW) ]; then \
	  echo "speed-image: FAIL, openroad status $$status, see $(SPEED_IMAGE_LOG)"; exit 1; \
	fi
	@$(IMAGES_PYTHON) scripts/images/palette_png.py $(SPEED_IMAGE_RAW) $(SPEED_IMAGE_OUT) \
	  --min-width 1200 --max-bytes $(IMAGES_MAX_BYTES)
	@test -s $(SPEED_IMAGE_OUT) || { echo "speed-image: FAIL, no $(SPEED_IMAGE_OUT)"; exit 1; }
	@echo "speed-image: wrote $(SPEED_IMAGE_OUT), $$(stat -c %s $(SPEED_IMAGE_OUT)) bytes"

# Lane accumulate and forwarding paths of the speed grade at SS, on its final database
# with sign-off's parasitics and its own constraints, with no exception on them
.PHONY: speed-accumulate-paths
speed-accumulate-paths: speed-constraints
	$(MAKE) --no-print-directory accumulate-paths ACCUM_DB=$(SPEED_RESULTS)/6_final.odb \
	  ACCUM_SPEF=$(SPEED_OUT)/parasitics/SS.spef ACCUM_SDC_FUNC=$(SPEED_SDC)/func.sdc \
	  ACCUM_SDC_SHIFT=$(SPEED_SDC)/shift.sdc ACCUM_DIR=build/accum-speed1200
