# Flat timing, clock tree report and the targets that sign-off does not measure

# Given another folder (TOP_SIGNOFF_DIR=...), the scripts read it as it is and start no sign-off run.
TOP_SIGNOFF_DIR ?= build/signoff/iecc
CHAN_SIGNOFF_DIR ?= build/signoff/iecc_chan
SIGNOFF_REPORTS = $(TOP_SIGNOFF_DIR)/report.json $(CHAN_SIGNOFF_DIR)/report.json
STA_THREADS ?= 4
# A flat session of both levels holds about 9 GB, so the sessions run one at a time under this cap.
STA_MEMORY_GB ?= 24

FLAT_TIMING_DIR ?= build/flat_timing
CLOCK_REPORT_DIR ?= build/clock_report
CLOCK_ESTIMATE_DIR ?= build/clock_estimate

CHAN_FLOORPLAN_JSON ?= $(CHAN_DIR)/floorplan.json
CHAN_FLOORPLAN_DB ?= $(CHAN_FLOORPLAN_ODB)
TOP_FLOORPLAN_JSON ?= $(TOP_DIR)/floorplan.json
TOP_PLACED_DB ?= $(TOP_PLACED_ODB)
BENCH_LOGS ?= $(TOP_SIGNOFF_DIR)/bench/run.*.log $(CHAN_SIGNOFF_DIR)/bench/run.*.log

# The clock report's hand-off table names the run that the sign-off folders hold (RUN=top-13h). A
# rebuild from the checkout by make names it after the commit it was built from.
RUN ?= make-$(shell git rev-parse --short HEAD 2>/dev/null || echo unknown)
# The clock estimate reads a top clock-tree database (ODB=build/iecc/cts.odb).
ifneq ($(filter clock-estimate,$(MAKECMDGOALS)),)
ifeq ($(ODB),)
$(error clock-estimate needs ODB=FILE, a top clock-tree-stage database)
endif
endif

.PHONY: flat-timing clock-report clock-estimate check-targets ir-spread port-budgets

# Both read the netlists and parasitics that the two sign-off runs leave in their folders.
flat-timing: $(SIGNOFF_REPORTS)
	$(MEMORY_LOCK) python3 scripts/flat_timing.py --top-dir $(TOP_SIGNOFF_DIR) --chan-dir $(CHAN_SIGNOFF_DIR) \
	  --out $(FLAT_TIMING_DIR) --threads $(STA_THREADS) --memory-gb $(STA_MEMORY_GB)

# The partition's minimum and maximum port budgets against what the routed top delivers at its pins
# (specification, section Port budgets): fails where a budget is not covered.
PORT_BUDGETS_DIR ?= build/port_budgets
port-budgets: $(TOP_FINAL_ODB) $(CHAN_FINAL_ODB) $(CHAN_VIEWS) scripts/port_budgets.py scripts/port_budgets_top.tcl \
  scripts/port_budgets_chan.tcl scripts/port_budgets_setup.tcl signoff/iecc_chan.toml
	$(MEMORY_LOCK) python3 scripts/port_budgets.py --top-odb $(TOP_FINAL_ODB) --top-spef $(TOP_DIR)/final.spef \
	  --chan-odb $(CHAN_FINAL_ODB) --chan-spef $(CHAN_DIR)/final.spef --chan-views $(CHAN_DIR) \
	  --out $(PORT_BUDGETS_DIR) --threads $(STA_THREADS)

clock-report: $(SIGNOFF_REPORTS)
	$(MEMORY_LOCK) python3 scripts/clock_report.py --run $(RUN) --top-dir $(TOP_SIGNOFF_DIR) \
	  --chan-dir $(CHAN_SIGNOFF_DIR) --out $(CLOCK_REPORT_DIR) --threads $(STA_THREADS) --memory-gb $(STA_MEMORY_GB)

clock-estimate: $(ODB) $(CHAN_VIEWS)
	python3 scripts/clock_estimate.py --odb $(ODB) --chan-dir $(CHAN_DIR) --out $(CLOCK_ESTIMATE_DIR) \
	  --threads $(STA_THREADS)

# Floorplan files that the flow writes beside its databases
$(CHAN_DIR)/floorplan.json: $(CHAN_FLOORPLAN_ODB) ;
$(TOP_DIR)/floorplan.json: $(TOP_FLOORPLAN_ODB) ;

check-targets: $(CHAN_FLOORPLAN_JSON) $(CHAN_FLOORPLAN_DB) $(TOP_FLOORPLAN_JSON) $(TOP_PLACED_DB) $(SIGNOFF_REPORTS)
	python3 scripts/check_targets.py \
	  --chan-floorplan-json $(CHAN_FLOORPLAN_JSON) --chan-floorplan-odb $(CHAN_FLOORPLAN_DB) \
	  --top-floorplan-json $(TOP_FLOORPLAN_JSON) --top-placed-odb $(TOP_PLACED_DB) \
	  --top-netlist $(TOP_SIGNOFF_DIR)/layout/final.v --chan-netlist $(CHAN_SIGNOFF_DIR)/layout/final.v \
	  --top-report $(TOP_SIGNOFF_DIR)/report.json --chan-report $(CHAN_SIGNOFF_DIR)/report.json \
	  --bench-logs $(foreach pattern,$(BENCH_LOGS),'$(pattern)')

# The top's static drop with each partition's current spread over its supply pins, on the network
# of sign-off's own drop analysis. scipy comes from the Debian package python3-scipy, so the script
# runs in the system's Python.
IR_SPREAD_DIR ?= build/ir_spread
IR_PYTHON ?= /usr/bin/python3
TOP_IR_LIMIT_PCT := $(shell sed -n 's/^ir_drop_pct = //p' signoff/iecc.limits.toml)

ir-spread: $(TOP_SIGNOFF_DIR)/report.json
	$(IR_PYTHON) scripts/ir_spread.py $(TOP_SIGNOFF_DIR) $(IR_SPREAD_DIR) $(TOP_IR_LIMIT_PCT)
