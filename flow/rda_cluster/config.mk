# Cluster partition

export DESIGN_NAME = rda_cluster
export DESIGN_NICKNAME = rda_cluster

include $(dir $(DESIGN_CONFIG))../common.mk

# Sources and constraints
export VERILOG_FILES = $(PROJECT_DIR)/rtl/rda_pkg.sv \
                       $(wildcard $(PROJECT_DIR)/rtl/lib/*.sv) \
                       $(wildcard $(PROJECT_DIR)/rtl/cluster/*.sv)
export SDC_FILE = $(PROJECT_DIR)/constraints/rda_cluster.flow.sdc

# Floorplan
export CORE_UTILIZATION = 50
export CORE_ASPECT_RATIO = 0.667
export CORE_MARGIN = 4
export FOOTPRINT_TCL = $(HOOK_DIR)/cluster_pins.tcl
export PDN_TCL = $(HOOK_DIR)/cluster_pdn.tcl

# Placement
# Detailed routing fails in the middle of the cluster, where the tracks, operand taps and drive
# multiplexers meet, and not at its edges (cluster-r16 and r17). Routability-driven placement
# spreads that hub. Left free, it packed the rest to 0.90, which left no room for the tree and
# the repair buffers (cluster-r9), and at 0.80 the slack after the tree fell to -2.29 ns, so the
# packing is held to 0.70 (cluster-r18). One spare site beside each cell eases pin access.
export PLACE_DENSITY = 0.62
export GPL_ROUTABILITY_DRIVEN = 1
export GLOBAL_PLACEMENT_ARGS = -routability_max_density 0.70
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1

# Clock tree
# The tree is built from clkbuf_4 and clkbuf_8 with no dummy loads. With clkbuf_16 buffers and
# dummy loads, 875 tree cells went into the placed rows and legalization raised the wire length by
# 11%, against 591 cells and 6% with these (cluster-r9). Clock wires take no double spacing, which
# left 45 overflow on met1 to met4 (cluster-r10). With up to 30 sinks a buffer, one leaf spanned
# 267 x 210 um and 759 clock pins passed 150 ps of slew, so a leaf takes at most 20 sinks within
# 50 um (16 pins left, run p6).
export CTS_ARGS ?= -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 50 \
                   -repair_clock_nets -dont_use_dummy_load -apply_ndr none \
                   -root_buf sky130_fd_sc_hd__clkbuf_8 -tree_buf sky130_fd_sc_hd__clkbuf_8 \
                   -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
# The gated registers are brought to the ungated ones' mean arrival before timing repair.
export POST_CTS_TCL = $(HOOK_DIR)/cluster_clock_balance.tcl

# Routing
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
# The detailed router could not use the met1 that global routing gave it. With 0.2, 0.2, 0.05 and
# 0.05 the global route ended without overflow at 74% met1 use, but detailed routing kept over 76,000
# violations after three passes, 48,000 of them met1 shorts (cluster-r12). With these, global routing
# moves about 12,000 met1 gcell edges to met3 and met4 and still ends without overflow, at 78%, 70%,
# 71% and 48% use (cluster-r13).
export GRT_LAYER_ADJUSTMENTS = met1 0.35 met2 0.25 met3 0.0 met4 0.0
# The router needed 36 of its congestion iterations to clear the last overflow (cluster-r13).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 10 -verbose
# Timing is repaired again with global-route parasitics. Without it, weak cells on long routed
# nets missed setup by 3.63 ns at sign-off (cluster-r18). On the congested grid of cluster-r11 each
# incremental route after this repair ran over 20 minutes, but it takes about one on the present
# placement (c60).
export SKIP_INCREMENTAL_REPAIR = 0

# Detailed routing
# The router stops after fourteen passes (iterations 0 to 13), so that the run reaches GDS with its
# remaining violations counted. Eight passes left 8,855 violations, each later pass still removing
# about 15% of them (cluster-r19). Antennas are then repaired in the global route only, because
# each repair round after detailed routing would run all the passes again.
export DECAP_TARGET_FF = 20000
export DETAILED_ROUTE_END_ITERATION = 13
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Routing ECO
# Hold is repaired on the routed database with delay cells at the endpoints. In cluster-r19 and
# cluster-r20 its detailed route stopped with DRT-1231 on a flop's RESET_B pin whose met1 bar
# crossed the edge of one of the router's first-pass windows, so the ECO now also drops the
# wires of such pins. On cluster-r20's routed database (variant ecofix), 74 cells and five passes
# took the worst hold slack from -0.043 to +0.022 ns and the router's violations from 1,893 to
# 1,849, in 18 minutes on four threads. A trial with 50 cells and two passes left 2,018.
export ECO_REPAIR = 1
export ECO_ROUTE_PASSES = 4
