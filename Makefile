# Collioure-IECC build, check and sign-off targets

SHELL := /bin/bash
CORES ?= 4
SIGNOFF ?= signoff

.PHONY: all ci test pytest bench-top bench-chan mutants-top early early-chan early-top check-floorplan model clean

all: place-chan

include mk/flow.mk

# Checks run on every landing
ci: pytest bench-chan bench-top mutants-top place-chan early check-floorplan

test: ci

pytest:
	python3 -m pytest -q tests

bench-top:
	$(SIGNOFF) run signoff/iecc.toml -j $(CORES) --only lock,design,bench --out build/signoff/iecc.bench

bench-chan:
	$(SIGNOFF) run signoff/iecc_chan.toml -j $(CORES) --only lock,design,bench --out build/signoff/iecc_chan.bench

mutants-top:
	$(SIGNOFF) run signoff/iecc.toml -j 8 --only mutants --out build/signoff/iecc.mutants

early: early-chan early-top

early-chan: place-chan
	$(SIGNOFF) run signoff/iecc_chan.toml -j $(CORES) --early $(CHAN_PLACED_ODB) --out build/signoff/iecc_chan.early

early-top: synth-top abstract-chan
	$(SIGNOFF) run signoff/iecc.toml -j $(CORES) --early $(TOP_SYNTH_NETLIST) --out build/signoff/iecc.early

check-floorplan: place-chan
	python3 scripts/check_floorplan.py --level iecc_chan --odb $(CHAN_PLACED_ODB)

# Ordering models, outside CI
model:
	$(MAKE) -C model

clean:
	rm -rf build/*
