# Register arrays before synthesis

# We map every memory to flops here, one register per word, so that each flop keeps its RTL name
# (entry[5][17]). Left to synth, memory_share and opt_mem_widen pack the read tracker's 64 words into
# two of 1664 bits, and the flop names then no longer tell which entry a bit belongs to.
memory_collect
memory_map
