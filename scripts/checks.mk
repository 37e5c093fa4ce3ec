# Scan shift and port-register clocks on a database after the clock tree

# SPEF defaults to the one that the flow writes beside its final database.

DB ?= build/flow/results/asap7/dardanelle_gbt/base/6_final.odb
SPEF ?= $(wildcard $(basename $(DB)).spef)
SCAN_DIR ?= build/scan

.PHONY: scan-shift port-clocks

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
