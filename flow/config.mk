export DESIGN_NAME = recombiner
export PLATFORM = asap7

export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)
export FLOW_SCRIPTS := $(PROJECT_DIR)/flow
export FLOW_BUILD ?= $(PROJECT_DIR)/build/flow

# sources
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(FLOW_BUILD)/flow.sdc
export FLOW_SDC = $(PROJECT_DIR)/constraints/flow.sdc
export SYNTH_HDL_FRONTEND = slang

# libraries
# RVT buffers are read only for the port driver that the constraints name.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export MACRO_MASTERS = fakeregfile_128x64 fakeram7_256x32 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_MASTERS),$(LIB_DIR)/$(m).lib) \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(foreach m,$(MACRO_MASTERS),$(LIB_DIR)/$(m).lib) \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
export GDS_ALLOW_EMPTY = fake.*

# synthesis
export SYNTH_SCRIPT = $(FLOW_SCRIPTS)/synth.tcl
# Booth-coded multipliers: synthesized alone, the Farrow's worst stage went
# from -320 to -248 ps with them.
export SYNTH_ARGS = -noabc -booth
export ADDER_MAP_FILE =
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 889
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_L
export CLOCK_GATE_MIN_FLOPS = 8
# units whose logic ABC maps one at a time, in this order (flow/synth.tcl)
export SYNTH_UNITS = u_correction u_ifft u_polyphase u_egress u_align_read u_ingress u_align_buffer u_ring
# units that ABC maps with the flow's speed script, the rest with its own
export SYNTH_SPEED_UNITS = u_ingress

# scan
export SCAN_CLOCK = clk_shift
export SCAN_DOMAINS = clk_core clk_pkt clk_ring
export SCAN_FLOP_MAP = DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3
export SCAN_MAX_LENGTH = 400
export SCAN_CHAINS = 63
export SCAN_MAP = $(FLOW_BUILD)/scan_chains.csv

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export TARGET_UTILIZATION = 0.53
# outline at RTL freeze, from the netlist of run r15 at 53% and 1.5:1
export CORE_WIDTH_UM = 260.658
export CORE_HEIGHT_UM = 173.88
export CORE_MARGIN_UM = 2.16
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
export INGRESS_INSTANCE = u_ingress.*
export ALIGN_WEST_MIN_UM = 16
export ALIGN_SOUTH_UM = 12
export ALIGN_CHANNEL_UM = 10
export TABLE_EAST_UM = 12
export STATE_WEST_UM = 16
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_TAPCELL_TCL = $(FLOW_SCRIPTS)/occ_place.tcl
# The floorplan's timing repair gives way to the removal of synthesis
# buffers. Before placement the scan enable reaches every flop unbuffered,
# so its slack says nothing.
export REMOVE_ABC_BUFFERS = 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# The tree's nets above its leaves route on M6 and M7, whose resistance is
# 60% of M4's and M5's. On r08's tree this took the latest clk_core flop
# from 412 to 345 ps at global route (trial g2). The leaf nets stay on the
# signal layers.
export MIN_CLK_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.62
# Routability mode is left out. On this floorplan its four rounds of global
# routing found the top 0.5% of tiles near 1.06 and reverted each time, and
# global placement took 17 minutes with them and 13 without.
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/repair.tcl
export PLACE_TNS_END_PERCENT = 10
export REPAIR_MAX_ITERATIONS = 1000
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place.tcl
export SLVT_LIMIT = 0.28

# clock tree
# Each OCC mux drives one buffer fixed beside it, and the tree is built only
# on the nets behind the muxes, so that each clock port reaches its OCC's
# gate and flops unbuffered. The functional clock gates are split by location
# and drive their flops without a tree of their own. Clock buffers are SLVT,
# sized up from the stock list, with larger sink clusters, which took two
# tree levels off the trial tree (records r02b and r03). The root buffer
# stays out of the list, or the tree builder replaces it. Where flops are
# sparse, beside the macros, a cluster's diameter binds before its size: at
# 60 um, 36 flops of run r08 saw up to 79.5 ps of clock slew at TT at the
# ends of leaf nets on M2 and M3, so clusters were held to 45 um. Run r12
# still saw 62.1 ps at 7 pins of 30-flop leaf nets, so they are held to 40.
# The split clock gates are the tree builder's macro sinks, which it groups
# in fours within 84 um by default, and those long nets ended at the latest
# gated flops of run r20. Trial r20t2 grouped them in tens within 40 um and
# took the latest clk_core flop from 362.9 to 346.1 ps at the tree stage.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -root_buf BUFx16f_ASAP7_75t_SL -tree_buf BUFx16f_ASAP7_75t_SL \
  -sink_clustering_size 30 -sink_clustering_max_diameter 40 \
  -macro_clustering_size 10 -macro_clustering_max_diameter 40 \
  -buf_list {BUFx16f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
export CTS_ROOT_BUFFER = BUFx12f_ASAP7_75t_SL
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts.tcl
export CLOCK_GATE_SPLIT_SIZE = 20
export CLOCK_GATE_SPLIT_SPAN_UM = 30
# The split stretches each gate's enable net to copies up to 100 um from its
# driver, and the repair after it met the slew limit on placement estimates
# with under 10% to spare (291 ps against 320 on the split gates' enables of
# run r14). Those nets were the first electrical misses of run r13 once
# routed, so this repair keeps a margin.
export SPLIT_SLEW_MARGIN = 30
export SPLIT_CAP_MARGIN = 20
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
# The balance on global routes delays early sinks into a window this much
# narrower than the skew limit, for the drift from global to detailed
# routes, with BUFx2 stages of about 16 ps each. A split gate whose flops
# come more than the lift margin after the 95th percentile of the ungated
# flops takes its clock one level up.
export BALANCE_SKEW_MARGIN_PS = 15
export BALANCE_DELAY_STEP_PS = 16
export BALANCE_LIFT_MARGIN_PS = 10
# the specification's limits for the fast clocks
export INSERTION_LIMIT_PS = 350
export SKEW_LIMIT_PS = 80

# global route
# The repair after global routing is skipped. In runs r03 and r07 its hold
# repair ran for over an hour on shift paths and left the worst of them
# unchanged, so setup and hold that the tree's repair leaves are mended by
# ECO on the routed database instead.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/cts_balance.tcl

# detailed route
export DETAILED_ROUTE_END_ITERATION = 64
# The route is laid in steps by the hook (flow/route_steps.tcl), so that the
# passes that set up every tile run on tiles of 14 GCells. On run r20's
# global route the first four passes then peaked at 32 GB at 12 threads,
# where the router's own first two took 47 GB. Six threads instead of 12
# saved only 1.2 GB.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/route.tcl
export ROUTE_FIRST_CLIP = 14

# finish
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final.tcl

# reports
export SKIP_REPORT_METRICS = 1

# eco
# slew and capacitance repair on the extracted nets
export ECO_SLEW_MARGIN = 10
export ECO_CAP_MARGIN = 10
# Clock sinks are held below 60 ps at TT. The leaf wires that missed in run
# r14 read 2% less there than at SS, so the target at SS leaves 5 ps for
# rerouting.
export ECO_CLOCK_SLEW_PS = 55
# the slew that a net's wire must add for a buffer among its sinks
export ECO_CLOCK_WIRE_SLEW_PS = 20
export ECO_CLOCK_BUFFER = BUFx8_ASAP7_75t_SL
# Clock gates behind sinks later than this are sized up, 8 ps under the
# 350 ps limit for the ECO's own rerouting.
export ECO_INSERTION_PS = 342
export ECO_REPEATER = BUFx6f_ASAP7_75t_SL
export ECO_REPEATER_SPAN_UM = 50

# targets
# Settings below this line are read only by the checks, so no stage of the
# flow depends on them.
# the customer's estimate of the block's instances
export INSTANCE_ESTIMATE = 50000
# planned instances of a placed database and of any later one, from the unit
# counts of runs r24 and r23
export INSTANCE_PLAN_PLACED = 122700
export INSTANCE_PLAN = 132800
export INSTANCE_TOLERANCE = 0.02
