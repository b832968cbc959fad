# Hand-off views of both levels for chip integration

VIEWS_DIR := build/views
TOP_HANDOFF := $(VIEWS_DIR)/iecc
CHAN_HANDOFF := $(VIEWS_DIR)/iecc_chan
VIEWS_CORNERS := slow typ fast
# A session on the top holds about 2 GB and takes a few minutes, most of them spent timing the
# outputs again at each load of the output tables. The corners run one after another.
VIEWS_THREADS := 4
# The runs that built the final databases, for the manifests (make views VIEWS_TOP_RUN=top-13h). A
# name given once stays in the manifest while the database is the same.
VIEWS_TOP_RUN ?=
VIEWS_CHAN_RUN ?=

TOP_HANDOFF_TIMING := $(TOP_HANDOFF)/iecc.lef $(foreach corner,$(VIEWS_CORNERS),$(TOP_HANDOFF)/iecc_$(corner).lib)
TOP_HANDOFF_FILES := $(TOP_HANDOFF_TIMING) $(foreach kind,gds v spef func.sdc shift.sdc,$(TOP_HANDOFF)/iecc.$(kind))
CHAN_HANDOFF_FILES := $(CHAN_HANDOFF)/iecc_chan.lef \
  $(foreach corner,$(VIEWS_CORNERS),$(CHAN_HANDOFF)/iecc_chan_$(corner).lib) \
  $(foreach kind,gds v spef func.sdc shift.sdc,$(CHAN_HANDOFF)/iecc_chan.$(kind))
VIEWS_MANIFESTS := $(TOP_HANDOFF)/manifest.rst $(CHAN_HANDOFF)/manifest.rst

.PHONY: check-views

# A copy is rewritten only when its content changes, so that what depends on it reruns only then.
define copy_changed
	@mkdir -p $(dir $@)
	@cmp -s $(1) $@ || { cp $(1) $@.new && mv $@.new $@ && echo "$@: copied from $(1)"; }
endef

# Top timing views and abstract
# Each corner is written in a session of its own with that corner's cells, the SRAMs' typical view
# and the partition's view of the same corner. The top's flow names no typical corner, so it is
# given here.
$(VIEWS_DIR)/iecc.key: $(TOP_DIR)/final.key $(CHAN_DIR)/abstract.key FORCE
	$(call stage_key,$(TOP_DIR)/final.key $(CHAN_DIR)/abstract.key flow/write_top_views.tcl \
	  flow/input_tables.tcl flow/output_tables.tcl constraints/iecc.func.sdc,$(VIEWS_CORNERS) $(VIEWS_THREADS))

$(TOP_HANDOFF_TIMING) &: $(VIEWS_DIR)/iecc.key $(TOP_FINAL_ODB) $(CHAN_VIEWS)
	rm -f $(TOP_HANDOFF_TIMING)
	mkdir -p $(TOP_HANDOFF)
	for corner in $(VIEWS_CORNERS); do \
	  IECC_ODB=$(CURDIR)/$(TOP_FINAL_ODB) IECC_SPEF=$(CURDIR)/$(TOP_DIR)/final.spef \
	    IECC_SDC=$(CURDIR)/constraints/iecc.func.sdc IECC_VIEW_CORNER=$$corner \
	    IECC_VIEW_DIR=$(CURDIR)/$(TOP_HANDOFF) \
	    $(TOP_ORFS) NUM_CORES=$(VIEWS_THREADS) \
	    TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(RAM_LIBS) $$(IECC_CHAN_VIEWS)/iecc_chan_typ.lib' \
	    run RUN_SCRIPT=$(CURDIR)/flow/write_top_views.tcl RUN_LOG_NAME_STEM=7_views_$$corner \
	    || { rm -f $(TOP_HANDOFF_TIMING); exit 1; }; \
	done
	ls $(TOP_HANDOFF_TIMING) > /dev/null

# Top layout, netlist, parasitics and constraints
$(TOP_HANDOFF)/iecc.gds: $(TOP_FINAL_ODB) FORCE
	$(call copy_changed,$(TOP_DIR)/final.gds)

$(TOP_HANDOFF)/iecc.v: $(TOP_FINAL_ODB) FORCE
	$(call copy_changed,$(TOP_DIR)/final.v)

$(TOP_HANDOFF)/iecc.spef: $(TOP_FINAL_ODB) FORCE
	$(call copy_changed,$(TOP_DIR)/final.spef)

$(TOP_HANDOFF)/iecc.%.sdc: constraints/iecc.%.sdc FORCE
	$(call copy_changed,$<)

# Partition views, from its own abstract stage
$(CHAN_HANDOFF)/iecc_chan.lef: $(CHAN_VIEWS) FORCE
	$(call copy_changed,$(CHAN_DIR)/iecc_chan.lef)

$(CHAN_HANDOFF)/iecc_chan_%.lib: $(CHAN_VIEWS) FORCE
	$(call copy_changed,$(CHAN_DIR)/iecc_chan_$*.lib)

$(CHAN_HANDOFF)/iecc_chan.gds: $(CHAN_FINAL_ODB) FORCE
	$(call copy_changed,$(CHAN_DIR)/final.gds)

$(CHAN_HANDOFF)/iecc_chan.v: $(CHAN_FINAL_ODB) FORCE
	$(call copy_changed,$(CHAN_DIR)/final.v)

$(CHAN_HANDOFF)/iecc_chan.spef: $(CHAN_FINAL_ODB) FORCE
	$(call copy_changed,$(CHAN_DIR)/final.spef)

$(CHAN_HANDOFF)/iecc_chan.%.sdc: constraints/iecc_chan.%.sdc FORCE
	$(call copy_changed,$<)

# Manifests, rewritten only when a view or the run's name changes
$(TOP_HANDOFF)/manifest.rst: $(TOP_HANDOFF_FILES) FORCE
	@python3 flow/views_manifest.py --level iecc --files $(TOP_HANDOFF_FILES) --database $(TOP_FINAL_ODB) \
	  --key $(TOP_DIR)/final.key --run '$(VIEWS_TOP_RUN)' --layer-limit M7 \
	  --lef-source 'written by flow/write_top_views.tcl' \
	  --liberty-source 'written by flow/write_top_views.tcl from constraints/iecc.func.sdc' \
	  --liberty-mode '``func`` mode' --out $@

$(CHAN_HANDOFF)/manifest.rst: $(CHAN_HANDOFF_FILES) FORCE
	@python3 flow/views_manifest.py --level iecc_chan --files $(CHAN_HANDOFF_FILES) --database $(CHAN_FINAL_ODB) \
	  --key $(CHAN_DIR)/final.key --run '$(VIEWS_CHAN_RUN)' --layer-limit M5 \
	  --lef-source 'written by flow/write_abstract.tcl' \
	  --liberty-source 'written by flow/write_abstract.tcl from constraints/iecc_chan.flow.sdc' \
	  --liberty-mode '``func`` mode with ``scan_en`` timed as an input' --out $@

# Views against their routed databases (scripts/check_views.py): LEF pins against the GDS, and Liberty
# arcs of a few ports against the routed timing at each corner
TOP_CHECKED_ARCS := fab_req_valid[0]:mclk fab_req_valid[1]:mclk fab_rsp_ready[4]:mclk ctl_rsp_rdata[0]:mclk \
  ctl_wake[3]:mclk paddr[2]:pclk fab_rsp_valid[0]:mclk ctl_req_valid[0]:mclk prdata[0]:pclk
CHAN_CHECKED_ARCS := fab_req_valid:mclk fab_rsp_ready:mclk ctl_rsp_rdata[0]:mclk cb_res_valid:mclk \
  fab_rsp_valid:mclk cb_op_valid:mclk
TOP_CHECK_ARGS = --level iecc --views $(TOP_HANDOFF) --odb $(TOP_FINAL_ODB) --spef $(TOP_HANDOFF)/iecc.spef \
  --sdc constraints/iecc.func.sdc --liberty '$(CHAN_HANDOFF)/iecc_chan_{corner}.lib' \
  --liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
  --liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_32x46.lib \
  --arcs $(foreach arc,$(TOP_CHECKED_ARCS),'$(arc)') --load 4 --transition 40 --sides 'fab_*=N,ctl_*=S,*=W' --layer-limit M7 \
  --threads $(VIEWS_THREADS) --work $(VIEWS_DIR)/check
CHAN_CHECK_ARGS = --level iecc_chan --views $(CHAN_HANDOFF) --odb $(CHAN_FINAL_ODB) \
  --spef $(CHAN_HANDOFF)/iecc_chan.spef --sdc constraints/iecc_chan.flow.sdc \
  --arcs $(foreach arc,$(CHAN_CHECKED_ARCS),'$(arc)') --load 2.5 --transition 40 --sides 'fab_*=N,ctl_*=S,*=E' --layer-limit M5 \
  --threads $(VIEWS_THREADS) --work $(VIEWS_DIR)/check

check-views: $(VIEWS_DIR)/check/iecc.rpt $(VIEWS_DIR)/check/iecc_chan.rpt

$(VIEWS_DIR)/check/iecc.key: $(TOP_HANDOFF)/manifest.rst $(CHAN_HANDOFF)/manifest.rst FORCE
	$(call stage_key,$(TOP_HANDOFF)/manifest.rst $(CHAN_HANDOFF)/manifest.rst $(TOP_DIR)/final.key \
	  scripts/check_views.py scripts/check_views.tcl scripts/flat_timing.py mk/views.mk,$(VIEWS_THREADS))

$(VIEWS_DIR)/check/iecc_chan.key: $(CHAN_HANDOFF)/manifest.rst FORCE
	$(call stage_key,$(CHAN_HANDOFF)/manifest.rst $(CHAN_DIR)/final.key constraints/iecc_chan.flow.sdc \
	  scripts/check_views.py scripts/check_views.tcl scripts/flat_timing.py mk/views.mk,$(VIEWS_THREADS))

# The report is kept only when the check passes, so a failed check runs again.
$(VIEWS_DIR)/check/iecc.rpt: $(VIEWS_DIR)/check/iecc.key
	python3 scripts/check_views.py $(TOP_CHECK_ARGS) --report $@.new
	mv $@.new $@

$(VIEWS_DIR)/check/iecc_chan.rpt: $(VIEWS_DIR)/check/iecc_chan.key
	python3 scripts/check_views.py $(CHAN_CHECK_ARGS) --report $@.new
	mv $@.new $@
