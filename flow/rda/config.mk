# Top level

export DESIGN_NAME = rda
export DESIGN_NICKNAME = rda

include $(dir $(DESIGN_CONFIG))../common.mk

# Sources and constraints
# The cluster enters as a hardened block through its Liberty view, so its RTL is not read here.
export VERILOG_FILES = $(PROJECT_DIR)/rtl/rda_pkg.sv \
                       $(wildcard $(PROJECT_DIR)/rtl/lib/*.sv) \
                       $(wildcard $(PROJECT_DIR)/rtl/top/*.sv)
export SDC_FILE = $(PROJECT_DIR)/constraints/rda.flow.sdc
export FLOW_REGISTER_SDC = $(PROJECT_DIR)/constraints/rda.registers.sdc

# Macro views
# The cluster comes from its own run, the SRAMs from run-time copies of the kit's views and the ADC
# from its hand-written views. The SRAMs have a typical view only, so it serves both corners.
CLUSTER_VIEWS ?= $(PROJECT_DIR)/build/flow/rda_cluster/views
MACRO_COPIES ?= $(PROJECT_DIR)/build/flow/rda/macros
ADC_VIEWS = $(PROJECT_DIR)/views/dual_adc12
SRAMS = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(MACRO_COPIES)/$(sram).lef) \
                         $(CLUSTER_VIEWS)/rda_cluster.lef \
                         $(ADC_VIEWS)/dual_adc12.lef
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(MACRO_COPIES)/$(sram)_slow.lib) \
                         $(CLUSTER_VIEWS)/rda_cluster_tt_025C_1v80.lib \
                         $(ADC_VIEWS)/dual_adc12_tt_025C_1v80.lib
MACRO_SLOW_LIBS = $(foreach sram,$(SRAMS),$(MACRO_COPIES)/$(sram)_slow.lib) \
                  $(CLUSTER_VIEWS)/rda_cluster_ss_100C_1v60.lib \
                  $(ADC_VIEWS)/dual_adc12_ss_100C_1v60.lib
MACRO_FAST_LIBS = $(foreach sram,$(SRAMS),$(MACRO_COPIES)/$(sram)_fast.lib) \
                  $(CLUSTER_VIEWS)/rda_cluster_ff_n40C_1v95.lib \
                  $(ADC_VIEWS)/dual_adc12_ff_n40C_1v95.lib
# The routed cluster's layout is merged into the top's GDS at the last stage.
CLUSTER_GDS ?= $(PROJECT_DIR)/build/flow/rda_cluster/results/sky130hd/rda_cluster/base/6_final.gds
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(sram).gds) \
                        $(CLUSTER_GDS)
# The ADC is a black box with views only, so its cell stays empty in the GDS.
export GDS_ALLOW_EMPTY = dual_adc12

# Floorplan bands, south to north, in um
# The die follows the cluster's abstract: four clusters and three channels wide, and the
# bands of the plan with the cluster's own height. The RAM-unit band takes whatever height
# the die needs to stay 2:1, at least the plan's 90 um.
export TOP_MARGIN = 10
export TOP_SOUTH_BAND = 440
# The channel below the cluster row is the only way west and east past the control SRAMs on met1
# to met4, and it carries the control word and configuration buses of all four clusters. At 80 um,
# global routing left 8,455 overflow over and beside the control SRAMs, mostly on the
# configuration read data and control words (tq-7), so it is 120 um.
export TOP_SOUTH_CHANNEL = 120
TOP_RAM_UNIT_BAND_MIN = 90
export TOP_SRAM_BAND = 417
export TOP_XBUS_BAND = 120
export TOP_FABRIC_BAND = 50
export TOP_CLUSTER_CHANNEL = 30
# The end strips are wider than the array input and output logic needs, because with the three
# channels they are the only north-south paths past the cluster row.
export TOP_ARRAY_STRIP = 100
export TOP_ADC_X = 200
export TOP_ADC_KEEPOUT = 40
CLUSTER_SIZE := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(CLUSTER_VIEWS)/rda_cluster.lef 2>/dev/null)
export TOP_RAM_UNIT_BAND := $(shell echo $(CLUSTER_SIZE) | awk '{ \
  width = 2 * $(TOP_ARRAY_STRIP) + 4 * $$1 + 3 * $(TOP_CLUSTER_CHANNEL) + 2 * $(TOP_MARGIN); \
  fixed = 2 * $(TOP_MARGIN) + $(TOP_SOUTH_BAND) + $(TOP_SOUTH_CHANNEL) + $$2 + $(TOP_SRAM_BAND) + $(TOP_XBUS_BAND) + $(TOP_FABRIC_BAND); \
  band = width / 2 - fixed; \
  if (band < $(TOP_RAM_UNIT_BAND_MIN)) band = $(TOP_RAM_UNIT_BAND_MIN); \
  printf "%.2f", band }')
TOP_CORE_SIZE := $(shell echo $(CLUSTER_SIZE) | awk '{ \
  printf "%.2f %.2f", 2 * $(TOP_ARRAY_STRIP) + 4 * $$1 + 3 * $(TOP_CLUSTER_CHANNEL), \
    $(TOP_SOUTH_BAND) + $(TOP_SOUTH_CHANNEL) + $$2 + $(TOP_RAM_UNIT_BAND) + $(TOP_SRAM_BAND) + $(TOP_XBUS_BAND) + $(TOP_FABRIC_BAND) }')
export CORE_AREA = $(TOP_MARGIN) $(TOP_MARGIN) \
  $(shell echo $(TOP_CORE_SIZE) | awk '{ printf "%.2f %.2f", $$1 + $(TOP_MARGIN), $$2 + $(TOP_MARGIN) }')
export DIE_AREA = 0 0 \
  $(shell echo $(TOP_CORE_SIZE) | awk '{ printf "%.2f %.2f", $$1 + 2 * $(TOP_MARGIN), $$2 + 2 * $(TOP_MARGIN) }')
export FOOTPRINT_TCL = $(HOOK_DIR)/top_pins.tcl
export MACRO_PLACEMENT_TCL = $(HOOK_DIR)/top_macros.tcl
export PDN_TCL = $(HOOK_DIR)/top_pdn.tcl
export POST_PDN_TCL = $(HOOK_DIR)/top_supply_pins.tcl

# Scan chains
# The top's own chains follow the cluster chains on the scan ports, core clock chains first, with
# their counts taken from the package.
PACKAGE_FILE := $(PROJECT_DIR)/rtl/rda_pkg.sv
CORE_CHAINS := $(shell sed -n 's/.*localparam int TOP_CORE_SCAN_CHAINS = \([0-9]*\);.*/\1/p' $(PACKAGE_FILE))
FABRIC_CHAINS := $(shell sed -n 's/.*localparam int TOP_FAB_SCAN_CHAINS = \([0-9]*\);.*/\1/p' $(PACKAGE_FILE))
export SCAN_CHAIN_CLOCKS := $(foreach chain,$(shell seq $(CORE_CHAINS)),core_clk) \
                            $(foreach chain,$(shell seq $(FABRIC_CHAINS)),fab_clk)
export SCAN_SYNC_FIRST = *stage1* *captured*

# Placement
# The placer's routability mode read the macros as congestion and inflated the cells by 45%, so it
# is off, and the placement hook keeps the bands instead.
export PLACE_DENSITY = 0.50
# The ADC's analog inputs are kept from port buffering.
export PRE_GLOBAL_PLACE_TCL = $(HOOK_DIR)/top_analog_ports.tcl
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(HOOK_DIR)/top_bands.tcl

# Detailed placement
# The placement improver left two tie cells one site apart, inside their padding, and the
# placement check then stopped the run (DPL-0033). Only the legalizer runs, which keeps the padding.
export ENABLE_DPO = 0

# Clock tree
# The core clock gets its own trunk and taps before the tree builder runs, and the top registers
# are balanced against the cluster registers after it.
export PRE_CTS_TCL = $(HOOK_DIR)/top_clock_tree.tcl
export POST_CTS_TCL = $(HOOK_DIR)/top_clock_balance.tcl

# Routing
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5
export GRT_LAYER_ADJUSTMENTS = met1 0.25 met2 0.25 met3 0.1 met4 0.1 met5 0.1
# The congestion probes of tq-3 read the least overflow after about 20 iterations and more after
# 30, so the router stops there and leaves what remains to the detailed router.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 20 -congestion_report_iter_step 5 -allow_congestion -verbose
export PRE_GLOBAL_ROUTE_TCL = $(HOOK_DIR)/top_grt_setup.tcl
# Slew and capacitance are repaired again after the hold buffers, with margin so that the longer
# detailed-routed wires and the antenna diodes stay within the limits. With 20% to spare, 437 pins
# passed the slew limit at sign-off, 297 of them antenna diodes on long nets (tq-21).
export POST_GLOBAL_ROUTE_TCL = $(HOOK_DIR)/top_grt_repair.tcl
export SLEW_MARGIN = 50
export CAP_MARGIN = 30

# Detailed routing
# The router stops after ten passes, so that the top reaches GDS with its remaining violations
# counted, and antennas are repaired on the global route only (below), not by the stock repair after
# the route, which would run all ten passes again. Six passes left 11,861 violations (tq-6). From
# the global route of tq-10, ten passes took 1 h 30 min on 7 threads and left 2,401 (tq-10b). In the
# longer attempt each later pass took 28 to 50 minutes, the last tenth of it on one thread, for
# 1,757, 1,497 and 1,043 after the eleventh to the thirteenth, and 1,278 of the 1,757 lay in one 200
# x 100 um square over ram_unit0, whose cells the placement hook piles against its SRAM. Fifteen
# passes left no time for sign-off in one session.
export DECAP_TARGET_FF = 20000
export DETAILED_ROUTE_END_ITERATION = 9
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
# Antennas are repaired on the saved global route at the start of the detailed-route stage, before
# the decoupling cells (top_route_prep.tcl). In the global-route stage's own session, the reroute
# after the diodes kept restarting its congestion iterations: in tq-4 and tq-9 after about 5,000
# diodes for 10 to 60 minutes, and in tq-19's first attempt after 5,060 diodes, at 16 overflow,
# for 15 minutes (GRT-0273 on the fabric clock's root); what makes that session differ was not
# found. Loaded afresh from tq-19's saved global route, three rounds took 138 s on one thread and
# left 34 of 1,767 nets. After the detailed route (tq-16 before fill) the reroute also kept
# restarting, over 25 minutes.
export PRE_DETAIL_ROUTE_TCL = $(HOOK_DIR)/top_route_prep.tcl
# Five rounds of diodes, then two of jumpers for the nets that the diodes leave. Jumpers first and
# diodes in the same session stop the diodes' reroute with GRT-0183 (heap underflow in the maze
# route of a fabric clock leaf, tq-23). On tq-25's saved global route, diodes and then jumpers
# (19,614 diodes, 87 jumpers) left 7 nets over the limit, five rounds of diodes alone 45, and
# jumpers first (2,605) with diodes in a new session (9,644) left 46 (probes).
export ANTENNA_REPAIR_ITERATIONS = 5
export ANTENNA_REPAIR_ARGS = -diode_only
export ANTENNA_JUMPER_ITERATIONS = 2
# The fill stage's ECO can put diodes on the nets that the detailed route leaves over the limit
# (eco_repair.tcl, ECO_ANTENNA_ROUNDS), but it is off. On tq-25's route one round with five router
# passes took the nets over the limit from 642 to 408 and the router's violations from 1,439 to
# 10,881 (sign-off: 10,500 markers and 1,750 shorts in tq-25, against 1,461 and 310 in tq-25n
# without it), since the router's passes on the unconverged route start again from its first pass's
# schedule (48,062 violations after the first).
export ECO_ANTENNA_ROUNDS = 0
