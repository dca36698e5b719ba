# Project checks beside the sign-off command

# Final and clock-tree databases and sign-off outputs
CLUSTER_FINAL_ODB = $(CLUSTER_RESULTS)/6_final.odb
TOP_FINAL_ODB = $(TOP_RESULTS)/6_final.odb
CLUSTER_CTS_ODB = $(CLUSTER_RESULTS)/4_cts.odb
TOP_CTS_ODB = $(TOP_RESULTS)/4_cts.odb
SIGNOFF_CLUSTER_OUT ?= $(BUILD)/signoff/rda_cluster
SIGNOFF_TOP_OUT ?= $(BUILD)/signoff/rda

.PHONY: scan-shift-cluster scan-shift-cluster-placed scan-shift scan-shift-placed
.PHONY: flat-timing flat-timing-routed flat-timing-flow flat-timing-placed budget-check own-checks own-checks-rtl own-checks-placed
.PHONY: clock-report-cts checks-faulty project-checks

# Scan shift through every chain
scan-shift-cluster:
	SCAN_OUT=$(BUILD)/scan_shift/cluster bash scripts/scan_shift.sh cluster $(CLUSTER_FINAL_ODB)

scan-shift: scan-shift-cluster
	SCAN_OUT=$(BUILD)/scan_shift/top bash scripts/scan_shift.sh top $(TOP_FINAL_ODB) $(CLUSTER_FINAL_ODB)

scan-shift-cluster-placed: cluster-place
	SCAN_OUT=$(BUILD)/scan_shift/cluster_placed bash scripts/scan_shift.sh cluster $(CLUSTER_PLACED_ODB)

scan-shift-placed: scan-shift-cluster-placed top-place
	SCAN_OUT=$(BUILD)/scan_shift/top_placed bash scripts/scan_shift.sh top $(TOP_PLACED_ODB) $(CLUSTER_PLACED_ODB)

# Flat timing of both levels
# Both levels' sign-off outputs give the final netlists and the extracted parasitics of every
# corner. The flow's routed databases carry one extraction at nominal RC, and the placed run
# estimates parasitics from placement, so neither gives sign-off figures.
FLAT_CORNERS ?= ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
FLAT_CLUSTER_RUN ?= $(SIGNOFF_CLUSTER_OUT)
FLAT_TOP_RUN ?= $(SIGNOFF_TOP_OUT)
FLAT_ROUTED_OUT ?= $(BUILD)/flat_timing/routed

flat-timing:
	FLAT_OUT=$(BUILD)/flat_timing/signoff FLAT_SIGNOFF=1 FLAT_CORNERS="$(FLAT_CORNERS)" FLAT_CLUSTER_VIEWS=$(CLUSTER_VIEWS) \
	  bash scripts/flat_timing.sh $(SIGNOFF_CLUSTER_OUT) $(SIGNOFF_TOP_OUT)

flat-timing-routed:
	FLAT_OUT=$(FLAT_ROUTED_OUT) FLAT_SIGNOFF=1 FLAT_CORNERS="$(FLAT_CORNERS)" FLAT_CLUSTER_VIEWS=$(CLUSTER_VIEWS) \
	  bash scripts/flat_timing.sh $(FLAT_CLUSTER_RUN) $(FLAT_TOP_RUN)

flat-timing-flow:
	FLAT_OUT=$(BUILD)/flat_timing/flow FLAT_CLUSTER_VIEWS=$(CLUSTER_VIEWS) \
	  bash scripts/flat_timing.sh $(CLUSTER_FINAL_ODB) $(TOP_FINAL_ODB)

flat-timing-placed: cluster-abstract top-place
	FLAT_OUT=$(BUILD)/flat_timing/placed FLAT_CLUSTER_VIEWS=$(CLUSTER_VIEWS) \
	  bash scripts/flat_timing.sh $(CLUSTER_PLACED_ODB) $(TOP_PLACED_ODB)

# Cluster port budgets against the routed flat figures
budget-check:
	BUDGET_FLAT=$(FLAT_ROUTED_OUT)/flat_timing.rpt BUDGET_OUT=$(BUILD)/budgets tclsh scripts/budget_check.tcl

# Latency, floorplan, crossing-bus, channel, ADC and clock checks
# The clock report takes the sign-off run's parasitics where they exist.
own-checks:
	OWN_OUT=$(BUILD)/own_checks/final OWN_CLUSTER_VIEWS=$(CLUSTER_VIEWS) \
	  OWN_SIGNOFF_CLUSTER=$(SIGNOFF_CLUSTER_OUT) OWN_SIGNOFF_TOP=$(SIGNOFF_TOP_OUT) \
	  bash scripts/own_checks.sh $(CLUSTER_FINAL_ODB) $(TOP_FINAL_ODB)

own-checks-rtl:
	OWN_OUT=$(BUILD)/own_checks/rtl OWN_CHECKS=cw_latency bash scripts/own_checks.sh

# Routing over the ADC is judged on the routed database alone
own-checks-placed: cluster-place top-place
	OWN_OUT=$(BUILD)/own_checks/placed \
	  OWN_CHECKS="cw_latency floorplan_cluster floorplan_top xbus_structure xbus_placement adc_keepout_cells adc_supply_wires channel_width" \
	  bash scripts/own_checks.sh $(CLUSTER_PLACED_ODB) $(TOP_PLACED_ODB)

# Clock arrivals after the tree, with wires estimated from placement
clock-report-cts:
	OWN_OUT=$(BUILD)/own_checks/cts OWN_CHECKS="clock_cluster clock_top" OWN_CLUSTER_VIEWS=$(CLUSTER_VIEWS) \
	  bash scripts/own_checks.sh $(CLUSTER_CTS_ODB) $(TOP_CTS_ODB)

# Show the clock, channel and ADC checks failing on faulty copies of the clock-tree databases
# The copies delay one track register's clock and the clock pin of u_cluster2, move u_cluster3
# 20 um east, move u_cluster0's control-word valid register to the east end of the die and lay a
# met3 wire across the ADC. The target passes only when each check fails.
FAULTY = $(BUILD)/own_checks/faulty

checks-faulty:
	mkdir -p $(FAULTY)
	FAULT_ODB=$(CLUSTER_CTS_ODB) FAULT_OUT=$(FAULTY)/rda_cluster.odb \
	  openroad -no_init -no_splash -exit scripts/faulty_database.tcl
	FAULT_ODB=$(TOP_CTS_ODB) FAULT_OUT=$(FAULTY)/rda.odb \
	  openroad -no_init -no_splash -exit scripts/faulty_database.tcl
	! OWN_OUT=$(FAULTY)/checks OWN_CHECKS="clock_cluster clock_top channel_width adc_signal_wires cw_stages" \
	  OWN_CLUSTER_VIEWS=$(CLUSTER_VIEWS) bash scripts/own_checks.sh $(FAULTY)/rda_cluster.odb $(FAULTY)/rda.odb
	grep '^FAIL clock_cluster: .* track port registers, .* at g_track\[[0-9]*\]\.u_track/' $(FAULTY)/checks/own_checks.rpt
	grep '^FAIL clock_top: .* latest u_cluster2' $(FAULTY)/checks/own_checks.rpt
	grep '^FAIL channel_width: channel 3 ' $(FAULTY)/checks/own_checks.rpt
	grep '^FAIL adc_signal_wires: .* over the ADC' $(FAULTY)/checks/own_checks.rpt
	grep '^FAIL cw_stages: .*entry stage .*cluster_cw_valid.* to u_cluster0/cw_valid' $(FAULTY)/checks/own_checks.rpt
	echo "checks-faulty: each check failed on its fault"

# Run after both levels' sign-off runs
project-checks: scan-shift flat-timing own-checks adc-views-check
	$(MAKE) --no-print-directory budget-check FLAT_ROUTED_OUT=$(BUILD)/flat_timing/signoff

# ADC views against the specification
ADC_VIEWS ?= views/dual_adc12
ADC_CHECK_LOG = $(BUILD)/adc_views/check.log

.PHONY: adc-views-check

adc-views-check:
	mkdir -p $(dir $(ADC_CHECK_LOG))
	ADC_VIEWS=$(ADC_VIEWS) openroad -no_init -no_splash -threads 1 -exit scripts/adc_views_check.tcl | tee $(ADC_CHECK_LOG)
	grep -q '^adc_views_check: PASS$$' $(ADC_CHECK_LOG) || { echo "adc_views_check: FAIL, no verdict"; exit 1; }

# Equivalence of the modules changed for timing with their last routed revisions
.PHONY: rtl-equiv

rtl-equiv:
	EQUIV_DIR=$(BUILD)/equiv bash tests/equiv/run.sh
