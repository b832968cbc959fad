# Scan shift simulation of the final netlists, and the four-state reset check of the RTL

PYTHON ?= python3

SCAN_CHAN_NETLIST ?= build/iecc_chan/final.v
SCAN_CHAN_CHAINS ?= build/iecc_chan/scan_chains.json
SCAN_TOP_NETLIST ?= build/iecc/final.v
SCAN_TOP_CHAINS ?= build/iecc/scan_chains.json

.PHONY: scan-sim-chan scan-sim-top reset-xcheck

scan-sim-chan:
	$(PYTHON) scripts/scan_shift_sim.py --level chan \
	  --netlist $(SCAN_CHAN_NETLIST) --chains $(SCAN_CHAN_CHAINS) \
	  --work build/scan/sim_chan

# The top's own chains and the 32 partition chains are shifted together, so the partition's
# netlist and chain list come along.
scan-sim-top:
	$(PYTHON) scripts/scan_shift_sim.py --level top \
	  --netlist $(SCAN_TOP_NETLIST) --chains $(SCAN_TOP_CHAINS) \
	  --partition-netlist $(SCAN_CHAN_NETLIST) --partition-chains $(SCAN_CHAN_CHAINS) \
	  --work build/scan/sim_top

reset-xcheck:
	$(PYTHON) scripts/reset_xcheck.py --work build/scan/xcheck
