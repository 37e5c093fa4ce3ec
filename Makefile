# Dardanelle-GBT: bench, unit benches, flow stages, sign-off and hand-off views.
# Everything builds under build/, which may be a link to a cache folder.

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
export TMPDIR := /tmp

PYTHON ?= python3
SIGNOFF_CONFIG := signoff/dardanelle_gbt.toml
LANES := $(shell sed -n 's/.*parameter int LANES = \([0-9]\).*/\1/p' rtl/dardanelle_gbt.sv)

.PHONY: all cases model-test unit bench ci-function early power-sources signoff own-checks

all: ci-function

# reference model and bench cases
cases:
	$(PYTHON) model/make_cases.py --lanes $(LANES) --out tests/cases

model-test:
	$(PYTHON) -m pytest -q model

# bench on the RTL, with the design's own sign-off checks
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function -j 8

# arithmetic unit benches
unit: unit-gain unit-div

# constraints and taps on the placed database
EARLY_DB ?= build/flow/results/asap7/dardanelle_gbt/base/3_place.odb
early:
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_DB) --out build/signoff/early -j 8

# IR-drop feed points from the floorplan's grid (signoff/power_sources.toml)
BUMP_PITCH_UM ?= 50
power-sources:
	SOURCES_DB=build/flow/results/asap7/dardanelle_gbt/base/2_floorplan.odb BUMP_PITCH_UM=$(BUMP_PITCH_UM) \
	  openroad -exit -no_splash -no_init scripts/power_sources.tcl

# Whole sign-off of release 1.0, of the feature-skip ECO (release 1.1) and of speed grade
# 1200 (speed1200/speed1200.mk): every stage, the command in both modes at SS, TT and FF,
# then the project's own checks (scan shift, port-register clocks, floorplan, layers,
# utilization and SLVT share on the final database, four-state reset, and the speed
# grade's spare cells). It fails when any of them fails.
FLOW_VARIANT ?= base
SIGNOFF_JOBS ?= 8
SIGNOFF_OUT = build/signoff/dardanelle_gbt
FINAL_DB = build/flow/results/asap7/dardanelle_gbt/$(FLOW_VARIANT)/6_final.odb
XCHECK_OUT ?= build/xcheck-final
signoff: final
	views=0; \
	$(MAKE) views || views=1; \
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -D variant=$(FLOW_VARIANT) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) \
	  || status=$$?; \
	own=0; \
	$(MAKE) own-checks || own=1; \
	echo "signoff: 1.0 views $$([ $$views -eq 0 ] && echo pass || echo FAIL), sign-off run exit $$status," \
	  "own checks $$([ $$own -eq 0 ] && echo pass || echo FAIL)"; \
	skip=0; \
	$(MAKE) skip-signoff || skip=1; \
	speed=0; \
	$(MAKE) speed-signoff || speed=1; \
	echo "signoff: 1.0 $$([ $$views -eq 0 ] && [ $$status -eq 0 ] && [ $$own -eq 0 ] && echo pass || echo FAIL)," \
	  "1.1 $$([ $$skip -eq 0 ] && echo pass || echo FAIL)," \
	  "speed grade 1200 $$([ $$speed -eq 0 ] && echo pass || echo FAIL)"; \
	[ $$views -eq 0 ] && [ $$status -eq 0 ] && [ $$own -eq 0 ] && [ $$skip -eq 0 ] && [ $$speed -eq 0 ]

own-checks:
	status=0; \
	$(MAKE) scan-shift DB=$(FINAL_DB) || status=1; \
	$(MAKE) port-clocks DB=$(FINAL_DB) SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef || status=1; \
	$(MAKE) flow-check CHECK_DB=$(abspath $(FINAL_DB)) || status=1; \
	NETLIST_DB=$(FINAL_DB) NETLIST_FILE=$(XCHECK_OUT)/final.v openroad -exit -no_splash -no_init \
	  scripts/write_netlist.tcl > /dev/null || status=1; \
	scripts/xcheck.sh $(XCHECK_OUT)/final.v $(XCHECK_OUT) || status=1; \
	echo "own-checks: $$([ $$status -eq 0 ] && echo pass || echo FAIL)"; \
	exit $$status

include scripts/checks.mk
include scripts/accumulate.mk
include scripts/integ.mk
include scripts/timing_record.mk
include scripts/images.mk
include scripts/views.mk
include tb/unit/unit.mk
include flow/flow.mk
include eco/skip.mk
include speed1200/speed1200.mk
