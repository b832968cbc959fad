# Partition clock tree: repair with the built tree

# Only the worst endpoint is repaired endpoint by endpoint, and the sizing and Vt passes after it
# take the rest to the margin. Nearly every endpoint under the margin shares the worst path's cone
# (queue read select to read tracker write), so with all of them listed each one's repair was undone
# for costing the worst path 0.1 ps, for 1,118 passes. Runs chan-cts1 and chan-cts2: stage 42 to
# 11 minutes on 4 threads, setup +25.7 and +25.2 ps at SS, hold +10.8 ps at FF in both.
set ::env(TNS_END_PERCENT) 0

# Nearly every flop's scan input needs hold delay at FF against the 15 ps margin. chan-13's first
# build stopped with RSZ-0060 at the default limit, 12,304 buffers (20% of the instances), with the
# worst endpoint at +13.3 ps; chan-cts2 had needed 10,837.
set ::env(IECC_HOLD_BUFFER_PERCENT) 30
source $::env(IECC_FLOW)/cts_post.tcl
