# Scan shift and port-register clocks on a database after the clock tree

# SPEF defaults to the one that the flow writes beside its final database.

DB ?= build/flow/results/asap7/dardanelle_gbt/base/6_final.odb
SPEF ?= $(wildcard $(basename $(DB)).spef)
SCAN_DIR ?= build/scan

.PHONY: scan-shift port-clocks scan-faults

scan-shift:
	scripts/scan_shift.sh $(DB) $(SCAN_DIR)

port-clocks:
	@mkdir -p $(SCAN_DIR)
	@test -f $(DB) || { echo "port_clocks: FAIL, no $(DB)"; exit 1; }
	@status=0; \
	PORT_CLOCKS_DB=$(DB) PORT_CLOCKS_SPEF=$(SPEF) openroad -threads 4 -exit -no_splash -no_init \
	  scripts/port_clocks.tcl > $(SCAN_DIR)/port_clocks.log 2>&1 || status=$$?; \
	sed -n '/^parasitics /,$$p' $(SCAN_DIR)/port_clocks.log | grep -v '^\[INFO' || true; \
	if [ $$status -ne 0 ] || ! grep -q '^port_clocks: pass' $(SCAN_DIR)/port_clocks.log; then \
	  grep -q '^port_clocks:' $(SCAN_DIR)/port_clocks.log || echo "port_clocks: FAIL, see $(SCAN_DIR)/port_clocks.log"; \
	  exit 1; \
	fi

# Stuck-at fault sites on the flops left off the chains, an upper bound of what scan loses
scan-faults:
	@mkdir -p $(SCAN_DIR)
	@status=0; \
	FAULTS_DB=$(DB) openroad -threads 1 -exit -no_splash -no_init scripts/scan_faults.tcl \
	  > $(SCAN_DIR)/scan_faults.log 2>&1 || status=$$?; \
	grep '^scan_faults:' $(SCAN_DIR)/scan_faults.log || true; \
	if [ $$status -ne 0 ] || ! grep -q '^scan_faults: fault sites' $(SCAN_DIR)/scan_faults.log; then \
	  echo "scan_faults: FAIL, see $(SCAN_DIR)/scan_faults.log"; exit 1; \
	fi

# Hold slack on the SRAM inputs at FF, placement estimate against an extracted SPEF
HOLD_SPEF ?= build/signoff/dardanelle_gbt/parasitics/FF.spef
.PHONY: hold-correlation
hold-correlation:
	@mkdir -p $(SCAN_DIR)
	env -u HOLD_SPEF HOLD_DB=$(DB) HOLD_OUT=$(SCAN_DIR)/hold_estimated.txt openroad -threads 2 -exit -no_splash -no_init \
	  scripts/hold_correlation.tcl > $(SCAN_DIR)/hold_estimated.log 2>&1
	HOLD_DB=$(DB) HOLD_SPEF=$(HOLD_SPEF) HOLD_OUT=$(SCAN_DIR)/hold_extracted.txt openroad -threads 2 -exit \
	  -no_splash -no_init scripts/hold_correlation.tcl > $(SCAN_DIR)/hold_extracted.log 2>&1
	scripts/hold_correlation.py $(SCAN_DIR)/hold_estimated.txt $(SCAN_DIR)/hold_extracted.txt
