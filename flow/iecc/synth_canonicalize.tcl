# Black-box cleanup before synthesis

# slang writes the partition's default QUEUE_DEPTH on every u_chan instance, and OpenSTA's netlist
# reader rejects a parameter on a cell instance (STA-0171), so we drop it from the black box.
setparam -unset QUEUE_DEPTH t:iecc_chan
