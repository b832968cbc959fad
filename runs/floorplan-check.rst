==================================
Floorplan check on a bad input
==================================

``scripts/check_floorplan.py`` holds a placed database and the flow's settings to the floorplan
targets. To see it fail we moved the pin ``fab_req_valid`` of the placed partition (chan-3) from the
north edge to the south edge in a scratch copy and ran the check on it::

  check_floorplan iecc_chan: moved_pin.odb
  PASS utilization: 7920 um2 of synthesized cells in 46.28 x 276.21 um of core is 62.0% (target 62%)
  FAIL pin sides: 1 off their edge ['fab_req_valid on south'] (fabric north, controller south, clock and cache side east)
  PASS pin layers: 0 above M5 or supply off M5 []
  check_floorplan iecc_chan: FAIL (1 failed)

It exited with status 1, and it passes on the unmodified database. The scan-chain check reports
"NOT CHECKED" because no scan flop exists yet. Run on the top's placed database (top-2), the check
fails on the SRAM keep-outs, with 2,897 cells inside a halo (see top-placement.rst).
