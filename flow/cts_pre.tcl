# Clock tree: wire estimate

# The platform estimates clock wires at 51 ohm/um, where the tree's M4 and M5 wires have about 20,
# so the builder would over-buffer. We estimate clock nets on M5.
set_wire_rc -clock -layer M5
