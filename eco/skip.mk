# Release 1.1, the feature-skip ECO: the patched copy, its bench and its synthesis.

SKIP_CONFIG := signoff/dardanelle_gbt_skip.toml
SKIP_SRC := build/skip/src
SKIP_RTL := build/skip/rtl
SKIP_PATCHES := $(filter-out eco/skip/rtl.patch,$(sort $(wildcard eco/skip/*.patch)))

.PHONY: skip-rtl skip-src skip-model-test skip-bench skip-ci-function

# The copies are laid again on every call. Files keep their content, so the stamped flow
# stages see no change unless a patch changed. The RTL has its own copy, which synthesis
# reads, apart from the bench, model and documents.
skip-rtl:
	rm -rf $(SKIP_RTL)
	mkdir -p $(SKIP_RTL)
	cp -r rtl/. $(SKIP_RTL)/
	patch -p2 -s -d $(SKIP_RTL) < eco/skip/rtl.patch

skip-src: skip-rtl
	rm -rf $(SKIP_SRC)
	mkdir -p $(SKIP_SRC)
	cp -r tb model doc tests $(SKIP_SRC)/
	for patch in $(SKIP_PATCHES); do patch -p1 -s -d $(SKIP_SRC) < $$patch; done
	$(PYTHON) $(SKIP_SRC)/model/make_cases.py --lanes $(LANES) --out $(SKIP_SRC)/tests/cases --only skip_masks

skip-model-test: skip-src
	cd $(SKIP_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider model

skip-bench: skip-src
	signoff run $(SKIP_CONFIG) --only lock,design,bench --out build/signoff/skip-bench

SKIP_JOBS ?= 8
skip-ci-function: skip-src
	signoff run $(SKIP_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/skip-ci-function \
	  -j $(SKIP_JOBS)

# The patched RTL synthesised as a variant of its own, for equiv to compare with the
# ECO's final netlist.
SKIP_VARIANT := skip
SKIP_VERILOG = $(sort $(wildcard $(abspath $(SKIP_RTL))/*.sv))
.PHONY: skip-synth
skip-synth: skip-rtl
	$(MAKE) --no-print-directory synth FLOW_VARIANT=$(SKIP_VARIANT) VERILOG_FILES="$(SKIP_VERILOG)"

# The functional ECO on the routed 1.0 database (eco/skip/functional.tcl), then its route
# by flow/eco_route.tcl with the selection widened to the ECO's own cells. Its result
# stands in for the route of a variant, so the timing ECO and the final stage then run on
# it as for 1.0 (ECO_AFTER=functional).
SKIP_START = $(FLOW_WORK)/results/asap7/dardanelle_gbt/base/6_final.odb
FUNCTIONAL_INPUTS = $(FLOW_ROOT)/eco/skip/functional.tcl $(FLOW_ROOT)/flow/eco_route.tcl \
  $(FLOW_WORK)/stamps/base/final
.PHONY: functional skip-final
functional:
	$(call flow_stage,functional,,$(FUNCTIONAL_INPUTS),$(ECO_RUN) \
	  RUN_SCRIPT=$(FLOW_ROOT)/eco/skip/functional.tcl ECO_START=$(SKIP_START) \
	  RUN_LOG_NAME_STEM=5_3_functional \
	  && $(call eco_route,5_3_functional.odb,5_route.odb,5_3_functional_route,ECO_ROUTE_CELLS=5_3_functional_cells.txt) \
	  && cp $(dir $(SKIP_START))5_route.sdc $(FLOW_RESULTS)/5_route.sdc,5_route.odb)

skip-final: skip-rtl
	$(MAKE) --no-print-directory final FLOW_VARIANT=base
	$(MAKE) --no-print-directory final FLOW_VARIANT=$(SKIP_VARIANT) ECO_AFTER=functional \
	  VERILOG_FILES="$(SKIP_VERILOG)"

# Sign-off of release 1.1 and the own checks on its database. The floorplan check reads
# the 1.0 floorplan, which the ECO keeps.
SKIP_OUT = build/signoff/dardanelle_gbt_skip
.PHONY: skip-signoff
skip-signoff: skip-src skip-synth skip-final
	views=0; \
	$(MAKE) views FLOW_VARIANT=$(SKIP_VARIANT) || views=1; \
	status=0; \
	signoff run $(SKIP_CONFIG) --out $(SKIP_OUT) -j $(SIGNOFF_JOBS) || status=$$?; \
	own=0; \
	$(MAKE) own-checks FLOW_VARIANT=$(SKIP_VARIANT) SIGNOFF_OUT=$(SKIP_OUT) XCHECK_OUT=build/xcheck-skip \
	  CHECK_FLOORPLAN_DB=$(FLOW_WORK)/results/asap7/dardanelle_gbt/base/2_floorplan.odb || own=1; \
	echo "skip-signoff: views $$([ $$views -eq 0 ] && echo pass || echo FAIL), sign-off run exit $$status," \
	  "own checks $$([ $$own -eq 0 ] && echo pass || echo FAIL)"; \
	[ $$views -eq 0 ] && [ $$status -eq 0 ] && [ $$own -eq 0 ]

# Cropped picture of the ECO's new cells on the 1.1 final database, for runs/
ECO_IMAGE_DB = $(FLOW_WORK)/results/asap7/dardanelle_gbt/$(SKIP_VARIANT)/6_final.odb
ECO_IMAGE_CELLS = $(FLOW_WORK)/results/asap7/dardanelle_gbt/$(SKIP_VARIANT)/5_3_functional_cells.txt
ECO_IMAGE_OUT = build/images/eco_skip.png
# the run named on the picture (runs/table.csv)
ECO_IMAGE_RUN ?= $(SKIP_VARIANT)
.PHONY: eco-image
eco-image:
	@test -f $(ECO_IMAGE_DB) && test -f $(ECO_IMAGE_CELLS) || { echo "eco-image: FAIL, no 1.1 database or cell list"; exit 1; }
	@mkdir -p $(dir $(ECO_IMAGE_OUT))
	@rm -f $(ECO_IMAGE_OUT)
	@status=0; \
	QT_QPA_PLATFORM=offscreen IMAGES_DB=$(ECO_IMAGE_DB) IMAGES_CELLS=$(ECO_IMAGE_CELLS) \
	  IMAGES_OUT=$(ECO_IMAGE_OUT) IMAGES_RUN="run $(ECO_IMAGE_RUN), commit $(IMAGES_COMMIT)" \
	  timeout 600 openroad -gui -no_splash -no_init -threads 2 scripts/eco_image.tcl \
	  > build/images/eco_image.log 2>&1 || status=$$?; \
	grep '^layout_images:' build/images/eco_image.log || true; \
	if [ $$status -ne 0 ] || grep -q '^layout_images: FAIL' build/images/eco_image.log || [ ! -s $(ECO_IMAGE_OUT) ]; then \
	  echo "eco-image: FAIL, openroad status $$status, see build/images/eco_image.log"; exit 1; \
	fi
