# iecc_chan partition, OpenROAD-flow-scripts settings

export DESIGN_NAME     = iecc_chan
export DESIGN_NICKNAME = iecc_chan
export PLATFORM        = asap7

export IECC_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export IECC_FLOW  = $(IECC_ROOT)/flow

# Synthesis
export VERILOG_FILES      = $(sort $(wildcard $(IECC_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(IECC_ROOT)/constraints/iecc_chan.flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1176
export CORNER             = WC
export ASAP7_USE_VT       = LVT RVT
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc
export ABC_AREA           = 1
export SYNTH_HIERARCHICAL = 1

# Timing views for every later stage
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
# Only the partition's views use the typical corner, for the top's sign-off.
export TYP_LIB_FILES  = $(TC_NLDM_LIB_FILES)

# Floorplan
# DIE_AREA and CORE_AREA come from flow/floorplan.py, which sizes the outline from the synthesized area.
-include $(WORK_HOME)/floorplan.mk
export FOOTPRINT_TCL      = $(IECC_FLOW)/iecc_chan/floorplan.tcl
export PDN_TCL            = $(IECC_FLOW)/iecc_chan/pdn.tcl
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M5
export MIN_CLK_ROUTING_LAYER = M4
export TNS_END_PERCENT    = 100
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 15

# Placement
export PLACE_DENSITY      = 0.68
export GPL_TIMING_DRIVEN  = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1
