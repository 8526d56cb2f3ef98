export DESIGN_NAME = barasat_sq
export DESIGN_NICKNAME = barasat_sq
export PLATFORM = asap7

MACRO_NAMES = fakeram_256x128 fakeram_256x64 fakeram7_256x32
MACRO_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export ASAP7_USE_VT = LVT RVT SLVT

# synthesis
export VERILOG_FILES ?= $(sort $(wildcard rtl/*.sv))
export TRACKER_ENTRIES ?= 48
export VERILOG_TOP_PARAMS = TRACKER_ENTRIES $(TRACKER_ENTRIES)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_SCRIPT = flow/tcl/synth.tcl
export SDC_FILE = constraints/flow.sdc
export ADDER_MAP_FILE =
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1176

# timing corners of every stage after synthesis
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export LAYER_PARASITICS_FILE = flow/tcl/setup.tcl
export SKIP_REPORT_METRICS = 1

# floorplan
export DIE_AREA = 0 0 207.144 248.13
export CORE_AREA = 1.08 1.08 206.064 247.05
export MACRO_PLACEMENT_TCL = flow/tcl/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export POST_FLOORPLAN_TCL = flow/tcl/scan.tcl
export PDN_TCL = flow/tcl/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_TCL = flow/tcl/scan.tcl
# stage gates cloned by load and area ahead of scan stitching
export STAGE_GATE = ICGx2_ASAP7_75t_R
export STAGE_GATE_LOAD = 48
export STAGE_GATE_SPAN = 40

# detailed placement
# output port buffers moved to their pins (global placement does not read this section)
export POST_DETAIL_PLACE_TCL = flow/tcl/port_buffers.tcl

# clock tree
export PRE_CTS_TCL = flow/tcl/clock.tcl
export POST_CTS_TCL = flow/tcl/clock.tcl
export FLOW_SDC = constraints/flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 0
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export CTS_ROOT_GATE = ICGx5_ASAP7_75t_R
# clock gates are macro sinks to the tree builder, which groups them by four within 168 um
# unless told otherwise
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L \
  -macro_clustering_size 16 -macro_clustering_max_diameter 50

# global route
# the stage gates' subtrees lose the tree builder's double spacing (flow/tcl/clock_rules.tcl)
export PRE_GLOBAL_ROUTE_TCL = flow/tcl/clock_rules.tcl
export POST_GLOBAL_ROUTE_TCL = flow/tcl/route.tcl
# the flow's repair after global routing takes about 10 s an iteration at this size,
# so the remaining misses are left to the ECO on the routed database
export SKIP_INCREMENTAL_REPAIR = 1

# detailed route
# the violations are written after every pass, for the map of the first pass's
export DETAILED_ROUTE_END_ITERATION = 30
export DETAILED_ROUTE_ARGS = -droute_end_iter $(DETAILED_ROUTE_END_ITERATION) -verbose 1 -drc_report_iter_step 1

# finishing
export PRE_FINAL_REPORT_TCL = flow/tcl/setup.tcl
# the drop analysis runs in sign-off, from the bump feed points
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
