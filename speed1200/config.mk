# Speed grade 1200 (833.3 ps) on ASAP7, read by OpenROAD-flow-scripts through
# speed1200/speed1200.mk. It takes release 1.0's settings and replaces only what the
# speed grade changes, so 1.0's and 1.1's own settings stay as they are.

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(PROJECT_ROOT)/flow/config.mk

SPEED_SCRIPTS = $(PROJECT_ROOT)/speed1200

# constraints: the patched copy of constraints/ (speed1200/constraints.patch)
export SDC_DIR = build/speed1200/constraints
export SDC_FILE = $(PROJECT_ROOT)/$(SDC_DIR)/func.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# power grid: 1.0's with a denser M8 and more M9 over the lane strip (runs/grid_1200.rst)
export PDN_TCL = $(SPEED_SCRIPTS)/pdn.tcl

# placement: spare cells go in before the scan chains are stitched
export POST_GLOBAL_PLACE_TCL = $(SPEED_SCRIPTS)/global_place_post.tcl

# clock tree: repeaters on long leaf feeds (speed1200/cts_edge.tcl)
export CTS_EDGE_TCL = $(SPEED_SCRIPTS)/cts_edge.tcl
# and port-input hold cells re-chosen for setup at SS (speed1200/cts_port_hold.tcl)
export CTS_REPAIRED_TCL = $(SPEED_SCRIPTS)/cts_port_hold.tcl
