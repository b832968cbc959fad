# Implementation flow of both levels

FLOW_HOME ?= /opt/orfs/flow
FLOW_CORES := 8
# Detailed routes (each level's route stage and the reroutes of its ECO stage) take more threads:
# each runs when little else does, the partition's while the top waits for its views and the top's
# once the partition's sign-off is done. Routes repeat exactly at a fixed count. At 12 threads top-15's
# route took 23.2 GB and chan-9's 26.9 GB, so no second route may run beside one.
DRT_CORES := 12
OPENROAD ?= openroad

# The platform's config.mk overwrites DONT_USE_CELLS, so the list is given on the command line. We add
# DFFHQx4, which Yosys would otherwise pick for every flop, because it has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
# The top also loads SLVT, for its clock's buffers and gates alone, which its clock scripts place by
# name; synthesis and the repairs keep to LVT and RVT.
TOP_DONT_USE := $(FLOW_DONT_USE) *_ASAP7_75t_SL

CHAN_DIR := build/iecc_chan
CHAN_WORK := build/flow_chan
CHAN_RESULTS := $(CHAN_WORK)/results/asap7/iecc_chan/base
CHAN_SYNTH_NETLIST := $(CHAN_DIR)/synth.v
CHAN_FLOORPLAN_ODB := $(CHAN_DIR)/floorplan.odb
CHAN_PLACED_ODB := $(CHAN_DIR)/placed.odb
CHAN_CTS_ODB := $(CHAN_DIR)/cts.odb
CHAN_GRT_ODB := $(CHAN_DIR)/grt.odb
CHAN_ROUTE_ODB := $(CHAN_DIR)/route.odb
CHAN_ECO_ODB := $(CHAN_DIR)/eco.odb
CHAN_FINAL_ODB := $(CHAN_DIR)/final.odb
CHAN_VIEWS := $(CHAN_DIR)/iecc_chan.lef $(foreach corner,slow typ fast,$(CHAN_DIR)/iecc_chan_$(corner).lib) \
  $(CHAN_DIR)/clock_latency.json
# The top is floorplanned and placed on views of the placed partition, whose outline, pins and
# obstructions are those of its final LEF, so that it need not wait for the partition's route.
CHAN_EARLY_DIR := $(CHAN_DIR)/early
CHAN_EARLY_VIEWS := $(CHAN_EARLY_DIR)/iecc_chan.lef $(foreach corner,slow fast,$(CHAN_EARLY_DIR)/iecc_chan_$(corner).lib)

TOP_DIR := build/iecc
TOP_WORK := build/flow_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/iecc/base
TOP_SYNTH_NETLIST := $(TOP_DIR)/synth.v
TOP_FLOORPLAN_ODB := $(TOP_DIR)/floorplan.odb
TOP_PLACED_ODB := $(TOP_DIR)/placed.odb
TOP_RESIZED_ODB := $(TOP_DIR)/resized.odb
TOP_CTS_ODB := $(TOP_DIR)/cts.odb
TOP_GRT_ODB := $(TOP_DIR)/grt.odb
TOP_ROUTE_ODB := $(TOP_DIR)/route.odb
TOP_REPAIR_ODB := $(TOP_DIR)/repair.odb
TOP_RESET_ODB := $(TOP_DIR)/reset.odb
TOP_PORT_SWAP_ODB := $(TOP_DIR)/portswap.odb
TOP_CLOCK_TRIM_ODB := $(TOP_DIR)/trim.odb
TOP_FINAL_ODB := $(TOP_DIR)/final.odb

# ORFS runs its stages one at a time even when this make runs several targets side by side.
CHAN_ORFS = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/iecc_chan/config.mk \
  WORK_HOME=$(CURDIR)/$(CHAN_WORK) NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'
TOP_ORFS_BASE = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/iecc/config.mk \
  WORK_HOME=$(CURDIR)/$(TOP_WORK) NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(TOP_DONT_USE)'
TOP_ORFS_EARLY = $(TOP_ORFS_BASE) IECC_CHAN_VIEWS=$(CURDIR)/$(CHAN_EARLY_DIR)
TOP_ORFS = $(TOP_ORFS_BASE) IECC_CHAN_VIEWS=$(CURDIR)/$(CHAN_DIR)

RTL_FILES := $(sort $(wildcard rtl/*.sv))
SCAN_FILES := flow/scan_replace.tcl flow/scan_stitch.tcl

# Stage keys
# A key holds a hash of its stage's inputs and settings and is rewritten only when that hash changes,
# so a stage reruns when the content of an input changes, not its date. Each key also lists the
# previous stage's key as a prerequisite, so that it hashes that key after it has been brought up to date.
define stage_key
	@mkdir -p $(dir $@)
	@{ sha256sum $(sort $(1)); echo '$(2)'; } | sha256sum > $@.new.$$$$ && \
	  if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; echo "$@: inputs changed"; fi
endef

FLOW_SETTINGS := $(FLOW_DONT_USE) $(FLOW_CORES)
TOP_SETTINGS := $(TOP_DONT_USE) $(FLOW_CORES)

.PHONY: FORCE top-sources synth-chan floorplan-chan place-chan early-views-chan cts-chan grt-chan route-chan eco-chan final-chan abstract-chan \
  timing-chan synth-top floorplan-top place-top cts-top resized-top grt-top route-top repair-top reset-top port-swap-top clock-trim-top final-top timing-top
FORCE:

# Partition synthesis
synth-chan: $(CHAN_SYNTH_NETLIST)

$(CHAN_DIR)/synth.key: FORCE
	$(call stage_key,$(RTL_FILES) flow/iecc_chan/config.mk constraints/iecc_chan.func.sdc \
	  constraints/iecc_chan.flow.sdc flow/iecc_chan/synth_canonicalize.tcl,$(FLOW_SETTINGS))

$(CHAN_SYNTH_NETLIST): $(CHAN_DIR)/synth.key
	$(CHAN_ORFS) clean_synth
	$(CHAN_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(CHAN_RESULTS)/1_2_yosys.v $@
	cp $(CHAN_RESULTS)/1_synth.odb $(CHAN_DIR)/synth.odb

# Partition floorplan
floorplan-chan: $(CHAN_FLOORPLAN_ODB)

$(CHAN_DIR)/floorplan.key: $(CHAN_DIR)/synth.key FORCE
	$(call stage_key,$(CHAN_DIR)/synth.key flow/floorplan.py flow/iecc_chan/floorplan.tcl \
	  flow/iecc_chan/pdn.tcl $(SCAN_FILES),$(FLOW_SETTINGS))

$(CHAN_FLOORPLAN_ODB): $(CHAN_DIR)/floorplan.key $(CHAN_SYNTH_NETLIST)
	$(OPENROAD) -python -exit flow/floorplan.py chan --synth-odb $(CHAN_RESULTS)/1_synth.odb --out $(CHAN_WORK)
	$(CHAN_ORFS) do-floorplan
	cp $(CHAN_RESULTS)/2_floorplan.odb $@
	cp $(CHAN_RESULTS)/2_floorplan.sdc $(CHAN_DIR)/floorplan.sdc
	cp $(CHAN_WORK)/floorplan.json $(CHAN_DIR)/floorplan.json

# Partition global placement
place-chan: $(CHAN_PLACED_ODB)

$(CHAN_DIR)/place.key: $(CHAN_DIR)/floorplan.key FORCE
	$(call stage_key,$(CHAN_DIR)/floorplan.key,$(FLOW_SETTINGS))

$(CHAN_PLACED_ODB): $(CHAN_DIR)/place.key $(CHAN_FLOORPLAN_ODB)
	$(CHAN_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(CHAN_RESULTS)/3_3_place_gp.odb $@
	cp $(CHAN_RESULTS)/2_floorplan.sdc $(CHAN_DIR)/placed.sdc
	cp $(CHAN_WORK)/scan_chains.json $(CHAN_DIR)/scan_chains.json

# Partition views for the top's floorplan and placement, from its placed database
early-views-chan: $(CHAN_EARLY_VIEWS)

$(CHAN_DIR)/early.key: $(CHAN_DIR)/place.key FORCE
	$(call stage_key,$(CHAN_DIR)/place.key flow/write_abstract.tcl flow/input_tables.tcl flow/output_tables.tcl \
	  constraints/iecc_chan.flow.sdc,$(FLOW_SETTINGS))

$(CHAN_EARLY_VIEWS) &: $(CHAN_DIR)/early.key $(CHAN_PLACED_ODB)
	mkdir -p $(CHAN_EARLY_DIR)
	for corner in slow fast; do \
	  IECC_ODB=$(CURDIR)/$(CHAN_PLACED_ODB) IECC_SDC=$(CURDIR)/constraints/iecc_chan.flow.sdc \
	  IECC_VIEW_CORNER=$$corner IECC_VIEW_DIR=$(CURDIR)/$(CHAN_EARLY_DIR) \
	  $(CHAN_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/write_abstract.tcl RUN_LOG_NAME_STEM=early_views_$$corner || exit 1; \
	done

# Partition clock tree, after detailed placement
cts-chan: $(CHAN_CTS_ODB)

$(CHAN_DIR)/cts.key: $(CHAN_DIR)/place.key FORCE
	$(call stage_key,$(CHAN_DIR)/place.key flow/cts_pre.tcl flow/cts_post.tcl flow/eco_common.tcl \
	  flow/iecc_chan/cts_post.tcl,$(FLOW_SETTINGS))

$(CHAN_CTS_ODB): $(CHAN_DIR)/cts.key $(CHAN_PLACED_ODB)
	$(CHAN_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-cts
	cp $(CHAN_RESULTS)/4_cts.odb $@

# Partition global route, judged before detailed routing
grt-chan: $(CHAN_GRT_ODB)

$(CHAN_DIR)/grt.key: $(CHAN_DIR)/cts.key FORCE
	$(call stage_key,$(CHAN_DIR)/cts.key,$(FLOW_SETTINGS))

$(CHAN_GRT_ODB): $(CHAN_DIR)/grt.key $(CHAN_CTS_ODB)
	$(CHAN_ORFS) do-5_1_grt
	cp $(CHAN_RESULTS)/5_1_grt.odb $@

# Partition detailed route and fill cells
route-chan: $(CHAN_ROUTE_ODB)

$(CHAN_DIR)/route.key: $(CHAN_DIR)/grt.key FORCE
	$(call stage_key,$(CHAN_DIR)/grt.key,$(FLOW_SETTINGS) drt_cores=$(DRT_CORES))

$(CHAN_ROUTE_ODB): $(CHAN_DIR)/route.key $(CHAN_GRT_ODB)
	$(CHAN_ORFS) NUM_CORES=$(DRT_CORES) do-5_2_route
	$(CHAN_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(CHAN_RESULTS)/5_route.odb $@

# Partition ECO on the routed database: a buffer at each port that meets logic directly
# (flow/eco_port_buffers.tcl), then threshold-voltage swaps in place on the paths under the setup
# target (flow/eco_vt_swap.tcl, as in the top's repair stage) on the partition's own extraction.
# Each reads and writes the flow's 5_route.odb. The partition's routed setup at SS comes out a few ps
# either side of zero from run to run (chan-13 +8.0 ps, chan-14 -2.9 ps in sign-off at one endpoint).
CHAN_ECO_SETUP_TARGET := 5
CHAN_ECO_HOLD_TARGET := 2
CHAN_ECO_HOLD_FLOOR := 10
CHAN_ECO_VT_ROUNDS := 5
CHAN_ECO_ENV = IECC_ECO_SPEF=$(CURDIR)/$(CHAN_RESULTS)/5_4_vt.spef IECC_ECO_SDC=$(CURDIR)/constraints/iecc_chan.flow.sdc \
  IECC_ECO_SETUP_TARGET=$(CHAN_ECO_SETUP_TARGET) IECC_ECO_HOLD_TARGET=$(CHAN_ECO_HOLD_TARGET) \
  IECC_ECO_HOLD_FLOOR=$(CHAN_ECO_HOLD_FLOOR) IECC_ECO_VT_ROUNDS=$(CHAN_ECO_VT_ROUNDS)

eco-chan: $(CHAN_ECO_ODB)

$(CHAN_DIR)/eco.key: $(CHAN_DIR)/route.key FORCE
	$(call stage_key,$(CHAN_DIR)/route.key flow/eco_port_buffers.tcl flow/eco_extract.tcl flow/eco_vt_swap.tcl,$(FLOW_SETTINGS) \
	  drt_cores=$(DRT_CORES) setup_target=$(CHAN_ECO_SETUP_TARGET) hold_target=$(CHAN_ECO_HOLD_TARGET) \
	  hold_floor=$(CHAN_ECO_HOLD_FLOOR) vt_rounds=$(CHAN_ECO_VT_ROUNDS))

$(CHAN_ECO_ODB): $(CHAN_DIR)/eco.key $(CHAN_ROUTE_ODB)
	cp $(CHAN_ROUTE_ODB) $(CHAN_RESULTS)/5_route.odb
	$(CHAN_ORFS) NUM_CORES=$(DRT_CORES) run RUN_SCRIPT=$(CURDIR)/flow/eco_port_buffers.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(CHAN_ECO_ENV) $(CHAN_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_extract
	$(CHAN_ECO_ENV) $(CHAN_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_vt_swap.tcl RUN_LOG_NAME_STEM=5_4_vt
	cp $(CHAN_RESULTS)/5_route.odb $@

# Partition final database, netlist, parasitics and GDS
final-chan: $(CHAN_FINAL_ODB)

$(CHAN_DIR)/final.key: $(CHAN_DIR)/eco.key FORCE
	$(call stage_key,$(CHAN_DIR)/eco.key,$(FLOW_SETTINGS))

$(CHAN_FINAL_ODB): $(CHAN_DIR)/final.key $(CHAN_ECO_ODB)
	cp $(CHAN_ECO_ODB) $(CHAN_RESULTS)/5_route.odb
	$(CHAN_ORFS) do-finish do-gds
	for kind in odb gds v sdc spef; do cp $(CHAN_RESULTS)/6_final.$$kind $(CHAN_DIR)/final.$$kind; done

timing-chan: $(CHAN_PLACED_ODB)
	IECC_ODB=$(CURDIR)/$(CHAN_PLACED_ODB) IECC_SDC=$(CURDIR)/constraints/iecc_chan.func.sdc \
	  IECC_REPORT=$(CURDIR)/$(CHAN_DIR)/placed_timing.rpt \
	  $(CHAN_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl

# Partition views for the top
# Each Liberty view is written in a session that has only its own corner loaded.
abstract-chan: $(CHAN_VIEWS)

$(CHAN_DIR)/abstract.key: $(CHAN_DIR)/final.key FORCE
	$(call stage_key,$(CHAN_DIR)/final.key flow/write_abstract.tcl flow/input_tables.tcl flow/output_tables.tcl \
	  flow/clock_latency.tcl,$(FLOW_SETTINGS))

$(CHAN_VIEWS) &: $(CHAN_DIR)/abstract.key $(CHAN_FINAL_ODB)
	for corner in slow typ fast; do \
	  IECC_ODB=$(CURDIR)/$(CHAN_FINAL_ODB) IECC_SPEF=$(CURDIR)/$(CHAN_DIR)/final.spef \
	  IECC_SDC=$(CURDIR)/constraints/iecc_chan.flow.sdc \
	  IECC_VIEW_CORNER=$$corner IECC_VIEW_DIR=$(CURDIR)/$(CHAN_DIR) \
	  $(CHAN_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/write_abstract.tcl || exit 1; \
	done
	IECC_ODB=$(CURDIR)/$(CHAN_FINAL_ODB) IECC_SPEF=$(CURDIR)/$(CHAN_DIR)/final.spef \
	  IECC_SDC=$(CURDIR)/constraints/iecc_chan.func.sdc IECC_LATENCY=$(CURDIR)/$(CHAN_DIR)/clock_latency.json \
	  $(CHAN_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/clock_latency.tcl

# Top synthesis
# The top is synthesized with iecc_chan as a black box, so it needs no view of the partition yet.
synth-top: $(TOP_SYNTH_NETLIST)

$(TOP_DIR)/synth.key: FORCE
	$(call stage_key,$(RTL_FILES) flow/iecc/config.mk flow/iecc/synth_canonicalize.tcl \
	  constraints/iecc.func.sdc constraints/iecc.flow.sdc,$(TOP_SETTINGS))

$(TOP_SYNTH_NETLIST): $(TOP_DIR)/synth.key
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) do-yosys-canonicalize do-yosys
	cp $(TOP_RESULTS)/1_2_yosys.v $@

# Top floorplan
floorplan-top: $(TOP_FLOORPLAN_ODB)

$(TOP_DIR)/floorplan.key: $(TOP_DIR)/synth.key $(CHAN_DIR)/early.key FORCE
	$(call stage_key,$(TOP_DIR)/synth.key $(CHAN_DIR)/early.key flow/floorplan.py \
	  flow/iecc/floorplan.tcl flow/iecc/pdn.tcl flow/iecc/post_floorplan.tcl flow/iecc/fence.tcl \
	  $(SCAN_FILES),$(TOP_SETTINGS))

$(TOP_FLOORPLAN_ODB): $(TOP_DIR)/floorplan.key $(TOP_SYNTH_NETLIST) $(CHAN_EARLY_VIEWS)
	$(TOP_ORFS_EARLY) do-1_synth
	$(OPENROAD) -python -exit flow/floorplan.py top --synth-odb $(TOP_RESULTS)/1_synth.odb \
	  --chan-lef $(CHAN_EARLY_DIR)/iecc_chan.lef --out $(TOP_WORK)
	$(TOP_ORFS_EARLY) do-floorplan
	cp $(TOP_RESULTS)/2_floorplan.odb $@
	cp $(TOP_RESULTS)/2_floorplan.sdc $(TOP_DIR)/floorplan.sdc
	cp $(TOP_WORK)/floorplan.json $(TOP_DIR)/floorplan.json

# Top feed points for sign-off, from the floorplan's grid (flow/bumps.py)
top-sources: $(TOP_DIR)/power_sources.toml

$(TOP_DIR)/power_sources.toml: $(TOP_FLOORPLAN_ODB) flow/bumps.py
	$(OPENROAD) -python -exit flow/bumps.py --odb $(TOP_FLOORPLAN_ODB) --out $(TOP_DIR)

# Top global placement
place-top: $(TOP_PLACED_ODB)

$(TOP_DIR)/place.key: $(TOP_DIR)/floorplan.key FORCE
	$(call stage_key,$(TOP_DIR)/floorplan.key flow/iecc/config.mk flow/iecc/post_global_place.tcl,$(TOP_SETTINGS))

$(TOP_PLACED_ODB): $(TOP_DIR)/place.key $(TOP_FLOORPLAN_ODB)
	$(TOP_ORFS_EARLY) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(TOP_RESULTS)/3_3_place_gp.odb $@
	cp $(TOP_RESULTS)/2_floorplan.sdc $(TOP_DIR)/placed.sdc
	cp $(TOP_WORK)/scan_chains.json $(TOP_DIR)/scan_chains.json

# Top placement repair and detailed placement
resized-top: $(TOP_RESIZED_ODB)

$(TOP_DIR)/resized.key: $(TOP_DIR)/place.key FORCE
	$(call stage_key,$(TOP_DIR)/place.key flow/iecc/fence.tcl flow/iecc/detail_place_pre.tcl,$(TOP_SETTINGS))

$(TOP_RESIZED_ODB): $(TOP_DIR)/resized.key $(TOP_PLACED_ODB)
	cp $(TOP_PLACED_ODB) $(TOP_RESULTS)/3_3_place_gp.odb
	$(TOP_ORFS_EARLY) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(TOP_RESULTS)/3_place.odb $@
	cp $(TOP_RESULTS)/3_place.sdc $(TOP_DIR)/resized.sdc

# Top clock trunk and trees, after detailed placement. A stage of its own, since the placement repair
# before it takes about 36 minutes at the top (run top-12).
cts-top: $(TOP_CTS_ODB)

# From here on the top is timed on the routed partition's views. The database holds the partition's
# placed-stage LEF, which must equal the final one.
$(TOP_DIR)/cts.key: $(TOP_DIR)/resized.key $(CHAN_DIR)/abstract.key FORCE
	$(call stage_key,$(TOP_DIR)/resized.key $(CHAN_DIR)/abstract.key flow/cts_pre.tcl flow/cts_post.tcl \
	  flow/iecc/clock_trunk.tcl flow/iecc/clock_balance.tcl flow/eco_common.tcl \
	  flow/iecc/merged.sdc,$(TOP_SETTINGS))

$(TOP_CTS_ODB): $(TOP_DIR)/cts.key $(TOP_RESIZED_ODB) $(CHAN_VIEWS)
	cmp $(CHAN_EARLY_DIR)/iecc_chan.lef $(CHAN_DIR)/iecc_chan.lef
	cp $(TOP_RESIZED_ODB) $(TOP_RESULTS)/3_place.odb
	cp $(TOP_DIR)/resized.sdc $(TOP_RESULTS)/3_place.sdc
	$(TOP_ORFS) do-cts
	cp $(TOP_RESULTS)/4_cts.odb $@

# Top global route
grt-top: $(TOP_GRT_ODB)

# The top has a global route stage of its own (flow/iecc/global_route_stage.tcl), without the flow's
# timing repair after the route, which worked through the top's nets at about a thousand a minute
# (run top-5). Its slew and capacitance repair on the routes (TOP_GRT_REPAIR = 1) had not ended after
# 65 minutes on top-13, so it is off, and the routed database gets its repairs as an ECO instead.
TOP_GRT_REPAIR ?= 0
# Drivers of nets whose slew on the global routes exceeds this fraction of the kit's 320 ps limit are
# swapped for stronger cells before detailed routing (flow/iecc/global_route_stage.tcl). At 0.8 (256 ps)
# top-20 kept two INVx1 in the banks' writeback units that read 247.0 and 212.8 ps on its global routes
# and 335.3 and 327.7 ps on its routed extraction (1.36 and 1.54 times), which sent the routed top back
# through the repair stage's reroute; 0.6 (192 ps) covers a ratio of 1.67.
TOP_GRT_SLEW_FRACTION := 0.6
# Hold repair on the global routes (flow/iecc/global_route_stage.tcl), straight after the route's own
# estimate. Placed after the slew driver swap, it stopped with EST-0104 (inconsistent parasitics state)
# in top-18 and top-19. Where the routed top still misses, the repair stage after routing mends hold.
TOP_GRT_HOLD_REPAIR := 1

$(TOP_DIR)/grt.key: $(TOP_DIR)/cts.key FORCE
	$(call stage_key,$(TOP_DIR)/cts.key flow/iecc/global_route.tcl flow/iecc/global_route_stage.tcl \
	  flow/eco_common.tcl,$(TOP_SETTINGS) \
	  grt_repair=$(TOP_GRT_REPAIR) slew_fraction=$(TOP_GRT_SLEW_FRACTION) hold_repair=$(TOP_GRT_HOLD_REPAIR))

$(TOP_GRT_ODB): $(TOP_DIR)/grt.key $(TOP_CTS_ODB)
	rm -f $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt.sdc
	IECC_GRT_REPAIR=$(TOP_GRT_REPAIR) IECC_GRT_SLEW_FRACTION=$(TOP_GRT_SLEW_FRACTION) IECC_SLEW_LIMIT=320 \
	  IECC_GRT_HOLD_REPAIR=$(TOP_GRT_HOLD_REPAIR) \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/iecc/global_route_stage.tcl \
	  RUN_LOG_NAME_STEM=5_1_grt
	cp $(TOP_RESULTS)/5_1_grt.odb $@

# Top detailed route and fill cells
route-top: $(TOP_ROUTE_ODB)

# Detailed routing of the top stops after TOP_DRT_ITERATIONS. In run top-6 the first four iterations
# took 65 minutes and brought the violations to 231, and the remaining 60 took three more hours and
# left 147 on the trunk's wide wires, so a run that has not converged by then ends with its
# violations listed rather than running on.
TOP_DRT_ITERATIONS := 24

$(TOP_DIR)/route.key: $(TOP_DIR)/grt.key FORCE
	$(call stage_key,$(TOP_DIR)/grt.key,$(TOP_SETTINGS) drt_iterations=$(TOP_DRT_ITERATIONS) drt_cores=$(DRT_CORES))

$(TOP_ROUTE_ODB): $(TOP_DIR)/route.key $(TOP_GRT_ODB)
	$(TOP_ORFS) NUM_CORES=$(DRT_CORES) DETAILED_ROUTE_END_ITERATION=$(TOP_DRT_ITERATIONS) do-5_2_route
	$(TOP_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(TOP_RESULTS)/5_route.odb $@

# Top repair on the routed database, on its own extraction (flow/eco_extract.tcl, then
# flow/eco_repair.tcl with the functional and shift constraints of flow/iecc/eco_hold.sdc): a buffer
# at each port that meets logic directly, then slew, capacitance and hold. The partition's port-buffer
# stage (flow/eco_port_buffers.tcl) has its own detailed route, which took 35 minutes on top-9 for one
# buffer, so the top puts its port buffers in with this repair and is routed again only once.
TOP_ECO_HOLD_MARGIN := 10
# Hold buffers keep this much setup slack: in top-13h, with no margin and a false -343 ps path in the
# merged constraints, they took a port path 27.0 ps below zero at SS.
TOP_ECO_SETUP_MARGIN := 10
# Slew repair in this stage is off: on top-13b its reroute still had 2,205 violations after 11
# iterations, while the hold-only repair of top-13h rerouted to none in seven.
TOP_ECO_REPAIR_DESIGN ?= 0
# The stage changes the routed top only where it misses hold by this much (ps), a slew limit or
# a port buffer (flow/eco_repair.tcl).
TOP_ECO_TRIGGER := 0
# Before the repair, and again after a reroute, cells on the paths under these targets (ps) are swapped
# in place for their twin of the other threshold voltage (flow/eco_vt_swap.tcl): RVT to LVT for setup,
# keeping hold at or above the floor or where it was, and LVT to RVT for hold, keeping setup at or
# above its target or where it was. A swap changes no wire, so a top that misses only by a few
# picoseconds keeps its route. top-20e's sign-off missed setup by 2.4 ps at one endpoint and hold by
# 2.3 ps at FF on four, where the repair stage would have routed the top again for hold alone.
TOP_ECO_SETUP_TARGET := 5
TOP_ECO_HOLD_TARGET := 2
TOP_ECO_HOLD_FLOOR := 10
TOP_ECO_VT_ROUNDS := 5
TOP_ECO_VT_ENV = IECC_ECO_SETUP_TARGET=$(TOP_ECO_SETUP_TARGET) IECC_ECO_HOLD_TARGET=$(TOP_ECO_HOLD_TARGET) \
  IECC_ECO_HOLD_FLOOR=$(TOP_ECO_HOLD_FLOOR) IECC_ECO_VT_ROUNDS=$(TOP_ECO_VT_ROUNDS)
TOP_ECO_ENV = IECC_ECO_TRIGGER=$(TOP_ECO_TRIGGER) IECC_ECO_SPEF=$(CURDIR)/$(TOP_RESULTS)/5_5_eco_before.spef IECC_ECO_SDC=$(CURDIR)/flow/iecc/eco_hold.sdc \
  IECC_ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) IECC_ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) \
  IECC_ECO_REPAIR_DESIGN=$(TOP_ECO_REPAIR_DESIGN)

repair-top: $(TOP_REPAIR_ODB)

$(TOP_DIR)/repair.key: $(TOP_DIR)/route.key FORCE
	$(call stage_key,$(TOP_DIR)/route.key flow/eco_extract.tcl flow/eco_repair.tcl flow/eco_route.tcl \
	  flow/eco_vt_swap.tcl flow/eco_common.tcl flow/iecc/eco_hold.sdc flow/iecc/merged.sdc \
	  constraints/iecc.func.sdc constraints/iecc.flow.sdc,$(TOP_SETTINGS) hold_margin=$(TOP_ECO_HOLD_MARGIN) \
	  setup_margin=$(TOP_ECO_SETUP_MARGIN) repair_design=$(TOP_ECO_REPAIR_DESIGN) drt_cores=$(DRT_CORES) \
	  trigger=$(TOP_ECO_TRIGGER) setup_target=$(TOP_ECO_SETUP_TARGET) hold_target=$(TOP_ECO_HOLD_TARGET) \
	  hold_floor=$(TOP_ECO_HOLD_FLOOR) vt_rounds=$(TOP_ECO_VT_ROUNDS))

$(TOP_REPAIR_ODB): $(TOP_DIR)/repair.key $(TOP_ROUTE_ODB)
	cp $(TOP_ROUTE_ODB) $(TOP_RESULTS)/5_route.odb
	$(TOP_ECO_ENV) $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_5_extract
	cp $(TOP_ROUTE_ODB) $(TOP_RESULTS)/5_route.odb
	$(TOP_ECO_ENV) $(TOP_ECO_VT_ENV) $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_vt_swap.tcl RUN_LOG_NAME_STEM=5_5_vt
	$(TOP_ECO_ENV) $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=5_5_repair
	: > $(TOP_WORK)/eco_reroute_cells.txt
	[ -f $(TOP_RESULTS)/5_5_eco_kept ] || for attempt in 1 2 3 full; do \
	  full=$$( [ $$attempt = full ] && echo 1 || echo 0 ); \
	  $(TOP_ECO_ENV) IECC_ECO_REROUTE_FILE=$(CURDIR)/$(TOP_WORK)/eco_reroute_cells.txt IECC_ECO_FULL_REROUTE=$$full \
	    $(TOP_ORFS) NUM_CORES=$(DRT_CORES) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_5_route_$$attempt \
	    && break; \
	  [ $$attempt != full ] || exit 1; \
	  pin=$$(grep -o 'DRT-1231\] Pin [^ ]* does not have access point' $(TOP_WORK)/logs/asap7/iecc/base/5_5_route_$$attempt.log \
	    | head -1 | cut -d' ' -f3); \
	  [ -n "$$pin" ] || exit 1; \
	  echo "$${pin%/*}" >> $(TOP_WORK)/eco_reroute_cells.txt; \
	done
	[ -f $(TOP_RESULTS)/5_5_eco_kept ] || { \
	  $(TOP_ECO_ENV) IECC_ECO_SPEF=$(CURDIR)/$(TOP_RESULTS)/5_6_vt.spef \
	    $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_6_extract && \
	  $(TOP_ECO_ENV) $(TOP_ECO_VT_ENV) IECC_ECO_SPEF=$(CURDIR)/$(TOP_RESULTS)/5_6_vt.spef \
	    $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_vt_swap.tcl RUN_LOG_NAME_STEM=5_6_vt; }
	cp $(TOP_RESULTS)/5_route.odb $@

# The partitions' reset register clocked from higher up its tree, on the repaired top's own extraction
# (flow/eco_reset.tcl): the partitions' rst_n pins need the reset early, and the register's clock pin
# sat at the end of the ungated tree's padding. The stage keeps the database when the worst rst_n
# pin already has TOP_RESET_TARGET (ps) of setup; otherwise it routes the changed nets again in
# detail (flow/eco_route.tcl, with the repair stage's retries on DRT-1231), extracts and runs the VT
# swaps once more.
TOP_RESET_TARGET := 15

reset-top: $(TOP_RESET_ODB)

$(TOP_DIR)/reset.key: $(TOP_DIR)/repair.key FORCE
	$(call stage_key,$(TOP_DIR)/repair.key flow/eco_reset.tcl,$(TOP_SETTINGS) reset_target=$(TOP_RESET_TARGET))

$(TOP_RESET_ODB): $(TOP_DIR)/reset.key $(TOP_REPAIR_ODB)
	cp $(TOP_REPAIR_ODB) $(TOP_RESULTS)/5_route.odb
	$(TOP_ECO_ENV) IECC_ECO_SPEF=$(CURDIR)/$(TOP_RESULTS)/5_7_reset.spef \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_7_extract
	$(TOP_ECO_ENV) IECC_ECO_SPEF=$(CURDIR)/$(TOP_RESULTS)/5_7_reset.spef IECC_RESET_TARGET=$(TOP_RESET_TARGET) \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_reset.tcl RUN_LOG_NAME_STEM=5_7_reset
	: > $(TOP_WORK)/eco_reset_reroute_cells.txt
	[ -f $(TOP_RESULTS)/5_7_reset_kept ] || for attempt in 1 2 3 full; do \
	  full=$$( [ $$attempt = full ] && echo 1 || echo 0 ); \
	  $(TOP_ECO_ENV) IECC_ECO_REROUTE_FILE=$(CURDIR)/$(TOP_WORK)/eco_reset_reroute_cells.txt IECC_ECO_FULL_REROUTE=$$full \
	    $(TOP_ORFS) NUM_CORES=$(DRT_CORES) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_7_route_$$attempt \
	    && break; \
	  [ $$attempt != full ] || exit 1; \
	  pin=$$(grep -o 'DRT-1231\] Pin [^ ]* does not have access point' $(TOP_WORK)/logs/asap7/iecc/base/5_7_route_$$attempt.log \
	    | head -1 | cut -d' ' -f3); \
	  [ -n "$$pin" ] || exit 1; \
	  echo "$${pin%/*}" >> $(TOP_WORK)/eco_reset_reroute_cells.txt; \
	done
	[ -f $(TOP_RESULTS)/5_7_reset_kept ] || { \
	  $(TOP_ECO_ENV) IECC_ECO_SPEF=$(CURDIR)/$(TOP_RESULTS)/5_8_vt.spef \
	    $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_8_extract && \
	  $(TOP_ECO_ENV) $(TOP_ECO_VT_ENV) IECC_ECO_SPEF=$(CURDIR)/$(TOP_RESULTS)/5_8_vt.spef \
	    $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_vt_swap.tcl RUN_LOG_NAME_STEM=5_8_vt; }
	cp $(TOP_RESULTS)/5_route.odb $@

# Input-port paths into the partitions under TOP_PORT_SWAP_TARGET (ps) swapped in place to SLVT
# (flow/eco_port_swap.tcl), on the routed top's own extraction; no cell moves and no wire changes.
TOP_PORT_SWAP_TARGET := 5

port-swap-top: $(TOP_PORT_SWAP_ODB)

$(TOP_DIR)/portswap.key: $(TOP_DIR)/reset.key FORCE
	$(call stage_key,$(TOP_DIR)/reset.key flow/eco_port_swap.tcl,$(TOP_SETTINGS) \
	  port_swap_target=$(TOP_PORT_SWAP_TARGET) hold_floor=$(TOP_ECO_HOLD_FLOOR))

$(TOP_PORT_SWAP_ODB): $(TOP_DIR)/portswap.key $(TOP_RESET_ODB)
	cp $(TOP_RESET_ODB) $(TOP_RESULTS)/5_route.odb
	$(TOP_ECO_ENV) IECC_ECO_SPEF=$(CURDIR)/$(TOP_RESULTS)/5_9_port.spef \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_9_extract
	$(TOP_ECO_ENV) IECC_ECO_SPEF=$(CURDIR)/$(TOP_RESULTS)/5_9_port.spef IECC_PORT_SWAP_TARGET=$(TOP_PORT_SWAP_TARGET) \
	  IECC_ECO_HOLD_FLOOR=$(TOP_ECO_HOLD_FLOOR) \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_port_swap.tcl RUN_LOG_NAME_STEM=5_9_port_swap
	cp $(TOP_RESULTS)/5_route.odb $@

# The spread of the top's own clock arrivals at SS trimmed to TOP_CLOCK_TRIM_TARGET (ps) by swapping
# the early sinks' leaf buffers in place to a slower twin, on the same extraction as the port swap
# stage, whose swaps change no wire either: a session at SS alone plans the swaps
# (flow/clock_trim_plan.tcl), one with both corners and modes applies them under the setup and hold
# guards (flow/eco_clock_trim.tcl), and a third measures the spread again. The target leaves 4 ps of
# the specification's 80 ps.
TOP_CLOCK_TRIM_TARGET := 76

clock-trim-top: $(TOP_CLOCK_TRIM_ODB)

$(TOP_DIR)/trim.key: $(TOP_DIR)/portswap.key FORCE
	$(call stage_key,$(TOP_DIR)/portswap.key flow/clock_trim_plan.tcl flow/eco_clock_trim.tcl \
	  constraints/iecc.func.sdc,$(TOP_SETTINGS) \
	  clock_trim_target=$(TOP_CLOCK_TRIM_TARGET) hold_floor=$(TOP_ECO_HOLD_FLOOR))

TOP_TRIM_ENV = IECC_ECO_SPEF=$(CURDIR)/$(TOP_RESULTS)/5_9_port.spef IECC_CLOCK_TRIM_TARGET=$(TOP_CLOCK_TRIM_TARGET)

$(TOP_CLOCK_TRIM_ODB): $(TOP_DIR)/trim.key $(TOP_PORT_SWAP_ODB)
	$(TOP_TRIM_ENV) IECC_ODB=$(CURDIR)/$(TOP_PORT_SWAP_ODB) IECC_CLOCK_TRIM_PLAN=$(CURDIR)/$(TOP_WORK)/clock_trim_plan.txt \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/clock_trim_plan.tcl RUN_LOG_NAME_STEM=5_10_trim_plan
	cp $(TOP_PORT_SWAP_ODB) $(TOP_RESULTS)/5_route.odb
	$(TOP_ECO_ENV) $(TOP_TRIM_ENV) IECC_CLOCK_TRIM_PLAN=$(CURDIR)/$(TOP_WORK)/clock_trim_plan.txt \
	  IECC_ECO_HOLD_FLOOR=$(TOP_ECO_HOLD_FLOOR) \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_clock_trim.tcl RUN_LOG_NAME_STEM=5_10_trim
	$(TOP_TRIM_ENV) IECC_ODB=$(CURDIR)/$(TOP_RESULTS)/5_route.odb \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/clock_trim_plan.tcl RUN_LOG_NAME_STEM=5_10_trim_check
	cp $(TOP_RESULTS)/5_route.odb $@

# Top final database, netlist, parasitics and GDS with the partitions' and SRAMs' layouts merged
final-top: $(TOP_FINAL_ODB)

$(TOP_DIR)/final.key: $(TOP_DIR)/trim.key FORCE
	$(call stage_key,$(TOP_DIR)/trim.key,$(TOP_SETTINGS))

$(TOP_FINAL_ODB): $(TOP_DIR)/final.key $(TOP_CLOCK_TRIM_ODB)
	cp $(TOP_CLOCK_TRIM_ODB) $(TOP_RESULTS)/5_route.odb
	$(TOP_ORFS) do-finish do-gds
	for kind in odb gds v sdc spef; do cp $(TOP_RESULTS)/6_final.$$kind $(TOP_DIR)/final.$$kind; done

timing-top: $(TOP_PLACED_ODB)
	IECC_ODB=$(CURDIR)/$(TOP_PLACED_ODB) IECC_SDC=$(CURDIR)/constraints/iecc.func.sdc \
	  IECC_REPORT=$(CURDIR)/$(TOP_DIR)/placed_timing.rpt \
	  $(TOP_ORFS_EARLY) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl
