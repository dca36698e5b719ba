# Shared flow settings

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
HOOK_DIR := $(FLOW_DIR)/scripts

# Platform and corners
export PLATFORM = sky130hd
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(MACRO_SLOW_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(MACRO_FAST_LIBS)

# Synthesis
# The adders are hand-written prefix trees. Mapping them to the kit's full-adder cells turned the
# accumulator adder into a ripple chain, so no adder map is given. The area script with -noabc gave
# 50,700 cells for the cluster (22,400 of them nand2_1), past its limit, so ABC keeps its delay script.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 12500

# Floorplan
# The scan flops go in ahead of the core sizing, so that the starting utilization counts them. Put in
# after it, they took the cluster from 50% to 58% before placement, and its detailed routing did not
# converge (cluster-r13).
export PRE_FLOORPLAN_TCL = $(HOOK_DIR)/scan_replace.tcl

# Placement
# Ports get plain buffers, because the stock choice was a delay cell (clkdlybuf4s15_1, 0.7 ns) that
# footprint-matched sizing cannot replace.
export BUFFER_PORTS_ARGS = -buffer_cell sky130_fd_sc_hd__buf_4
export POST_GLOBAL_PLACE_TCL = $(HOOK_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(HOOK_DIR)/tie_padding.tcl
export POST_DETAIL_PLACE_TCL = $(HOOK_DIR)/place_checks.tcl

# Clock tree
# The flow unsets SDC_FILE before the clock tree stage, so the repair hook takes the path as FLOW_SDC.
export PRE_CTS_TCL = $(HOOK_DIR)/tie_padding.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(HOOK_DIR)/cts_repair.tcl
export FLOW_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.05

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(HOOK_DIR)/grt_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(HOOK_DIR)/antenna_repair.tcl
# The routing hook repairs antennas with a ratio margin, which the stock repair lacks.
export MAX_REPAIR_ANTENNAS_ITER_GRT =

# Detailed routing
export PRE_DETAIL_ROUTE_TCL = $(HOOK_DIR)/decap.tcl
export DECAP_SUPPLY_VOLTS = 1.8

# Routing ECO
# The fill stage first reports the slack of the routed database, extracted in a session of its
# own. With ECO_ANTENNA_ROUNDS above 0 it then puts diodes on the nets that the detailed route left
# over the antenna limit and routes them, a round at a time. With ECO_REPAIR = 1 it also puts a
# delay cell in front of each register input that misses hold, routes the new nets and reports the
# slack again.
export PRE_FILLCELL_TCL = $(HOOK_DIR)/eco_repair.tcl
