# Collioure-IECC build, check and sign-off targets

SHELL := /bin/bash
CORES ?= 4
SIGNOFF ?= signoff

.PHONY: all ci test pytest bench-top bench-chan mutants-top coverage coverage-top coverage-chan early early-chan \
  early-top check-floorplan check-floorplan-top-placed check-floorplan-top model signoff signoff-chan signoff-top \
  views clean

all: views

include mk/flow.mk
include mk/scan.mk
include mk/targets.mk
include mk/views.mk

# Checks run on every landing
ci: pytest bench-chan bench-top mutants-top coverage place-chan early check-floorplan

test: ci

pytest:
	python3 -m pytest -q tests

bench-top:
	$(SIGNOFF) run signoff/iecc.toml -j $(CORES) --only lock,design,bench --out build/signoff/iecc.bench

bench-chan:
	$(SIGNOFF) run signoff/iecc_chan.toml -j $(CORES) --only lock,design,bench --out build/signoff/iecc_chan.bench

mutants-top:
	$(SIGNOFF) run signoff/iecc.toml -j 8 --only mutants --out build/signoff/iecc.mutants

coverage: coverage-top coverage-chan

coverage-top:
	$(SIGNOFF) run signoff/iecc.toml -j $(CORES) --only coverage --out build/signoff/iecc.coverage

coverage-chan:
	$(SIGNOFF) run signoff/iecc_chan.toml -j $(CORES) --only coverage --out build/signoff/iecc_chan.coverage

early: early-chan early-top

early-chan: place-chan
	$(SIGNOFF) run signoff/iecc_chan.toml -j $(CORES) --early $(CHAN_PLACED_ODB) --out build/signoff/iecc_chan.early

early-top: synth-top
	$(SIGNOFF) run signoff/iecc.toml -j $(CORES) --early $(TOP_SYNTH_NETLIST) --out build/signoff/iecc.early

check-floorplan: place-chan
	python3 scripts/check_floorplan.py --level iecc_chan --odb $(CHAN_PLACED_ODB)

# Hand-off views and full sign-off, outside CI
# `make -k signoff` rebuilds both levels to GDS from a clean checkout, signs off the partition and then
# the top, and runs the project's own scripts on the results. Every target below names the files it
# reads, so `make -j N -k signoff` runs each one once its inputs are up to date.
views: final-chan abstract-chan final-top $(VIEWS_MANIFESTS)

signoff: signoff-chan signoff-top flat-timing clock-report check-targets ir-spread scan-sim-chan scan-sim-top \
  reset-xcheck check-views port-budgets check-floorplan-top-placed check-floorplan-top

# Top floorplan check
# CI places only the partition, so the top's floorplan and scan targets (SRAM halos and orientation,
# pin sides and layers, the 36 chains) are held here, on its placed database and again on its final
# one, where the signal routes are checked against M7 as well. A report is kept only when the check
# passes, so a failed check runs again.
FLOORPLAN_CHECK_DIR := build/floorplan_check

check-floorplan-top-placed: $(FLOORPLAN_CHECK_DIR)/iecc.placed.rpt

check-floorplan-top: $(FLOORPLAN_CHECK_DIR)/iecc.final.rpt

$(FLOORPLAN_CHECK_DIR)/iecc.placed.key: $(TOP_DIR)/place.key FORCE
	$(call stage_key,$(TOP_DIR)/place.key scripts/check_floorplan.py flow/iecc/config.mk,)

$(FLOORPLAN_CHECK_DIR)/iecc.final.key: $(TOP_DIR)/final.key FORCE
	$(call stage_key,$(TOP_DIR)/final.key scripts/check_floorplan.py flow/iecc/config.mk,)

$(FLOORPLAN_CHECK_DIR)/iecc.placed.rpt: $(FLOORPLAN_CHECK_DIR)/iecc.placed.key $(TOP_PLACED_ODB)
	set -o pipefail; python3 scripts/check_floorplan.py --level iecc --odb $(TOP_PLACED_ODB) | tee $@.new
	mv $@.new $@

$(FLOORPLAN_CHECK_DIR)/iecc.final.rpt: $(FLOORPLAN_CHECK_DIR)/iecc.final.key $(TOP_FINAL_ODB)
	set -o pipefail; python3 scripts/check_floorplan.py --level iecc --odb $(TOP_FINAL_ODB) | tee $@.new
	mv $@.new $@

# Memory lock
# The top's sign-off (about 10 GB) and each flat timing or clock report session (about 9 GB) run one at
# a time under this lock. On top-14, two sign-off runs started beside the clock report and flat timing
# drew the out-of-memory killer. In one make the graph already puts both scripts after the top's
# sign-off, so the lock keeps the two scripts apart and holds back a second make in this checkout.
MEMORY_LOCK := flock build/memory.lock

# Sign-off runs
# The partition's run goes beside the top's flow of 8 threads, and the top's beside the views and scan
# simulations of 4 threads each.
SIGNOFF_DIR := build/signoff
SIGNOFF_CHAN_JOBS := 6
SIGNOFF_TOP_JOBS := 8
SIGNOFF_BENCH := $(sort $(wildcard tb/*.sv tests/cases/*)) model/iecc_ref.py

# A level's key hashes only its own rows of signoff/pending and those with a wildcard in their
# name, because the project's own rows change after every run. runs/signoff.csv is not hashed,
# since --record rewrites it at the end of each run.
define pending_rows
	@mkdir -p $(SIGNOFF_DIR)
	@grep -E '^($(1)|[^[:space:]:]*[*][^[:space:]:]*):' signoff/pending > $(SIGNOFF_DIR)/$(1).pending \
	  || [ $$? = 1 ]
endef

# A failed run removes its key, so the next make runs it again while its report stays to be read.
signoff-chan: $(SIGNOFF_DIR)/iecc_chan/report.json

$(SIGNOFF_DIR)/iecc_chan.key: $(CHAN_DIR)/final.key FORCE
	$(call pending_rows,iecc_chan)
	$(call stage_key,$(CHAN_DIR)/final.key signoff/iecc_chan.toml signoff/iecc_chan.limits.toml \
	  designs/iecc_chan.json constraints/iecc_chan.func.sdc constraints/iecc_chan.shift.sdc $(SIGNOFF_BENCH) \
	  $(SIGNOFF_DIR)/iecc_chan.pending,)

$(SIGNOFF_DIR)/iecc_chan/report.json: $(SIGNOFF_DIR)/iecc_chan.key $(CHAN_FINAL_ODB)
	$(SIGNOFF) run signoff/iecc_chan.toml -j $(SIGNOFF_CHAN_JOBS) --record --out $(SIGNOFF_DIR)/iecc_chan \
	  && [ -f $@ ] || { rm -f $<; exit 1; }

# The top's run reads the partition's views and GDS from build/iecc_chan, and its levels check
# reads the partition's own run (build/signoff/iecc_chan/report.json), which must have passed on the
# same GDS and RTL. The feed points are committed (signoff/iecc.power.toml) and must equal those of
# the floorplan.
signoff-top: $(SIGNOFF_DIR)/iecc/report.json

$(SIGNOFF_DIR)/iecc.key: $(TOP_DIR)/final.key $(CHAN_DIR)/abstract.key $(SIGNOFF_DIR)/iecc_chan.key \
  $(TOP_DIR)/power_sources.toml FORCE
	$(call pending_rows,iecc)
	$(call stage_key,$(TOP_DIR)/final.key $(CHAN_DIR)/abstract.key $(CHAN_DIR)/final.key \
	  $(SIGNOFF_DIR)/iecc_chan.key signoff/iecc.toml signoff/iecc.limits.toml signoff/iecc.power.toml design.json \
	  constraints/iecc.func.sdc constraints/iecc.shift.sdc $(SIGNOFF_BENCH) $(SIGNOFF_DIR)/iecc.pending \
	  $(TOP_DIR)/power_sources.toml,)

$(SIGNOFF_DIR)/iecc/report.json: $(SIGNOFF_DIR)/iecc.key $(TOP_FINAL_ODB) $(CHAN_VIEWS) $(CHAN_FINAL_ODB) \
  $(SIGNOFF_DIR)/iecc_chan/report.json
	cmp $(TOP_DIR)/power_sources.toml signoff/iecc.power.toml
	$(MEMORY_LOCK) $(SIGNOFF) run signoff/iecc.toml -j $(SIGNOFF_TOP_JOBS) --record --out $(SIGNOFF_DIR)/iecc \
	  && [ -f $@ ] || { rm -f $<; exit 1; }

# Ordering models, outside CI
model:
	$(MAKE) -C model

clean:
	rm -rf build/*
