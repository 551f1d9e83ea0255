export DESIGN_NAME = courser_spa
export DESIGN_NICKNAME = courser_spa
export PLATFORM = asap7

# sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(sort $(wildcard rtl/*.sv))
export SDC_FILE = flow/courser_spa_flow.sdc
export COURSER_SDC = $(abspath flow/courser_spa_flow.sdc)
export COURSER_FUNC_SDC = $(abspath constraints/courser_spa.sdc)
export ABC_CLOCK_PERIOD_IN_PS = 889

# memories
SRAM_NAMES = fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export GDS_ALLOW_EMPTY = fake.*

# corners: synthesis at SS, slow and fast views in every later stage
export CORNER = WC
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# reports
# The stock metrics after each stage take minutes at this size; flow/ci_checks.tcl reports timing.
export SKIP_REPORT_METRICS = 1

# synthesis
# LVT comes first, so flops and clock buffers are LVT; the SLVT share is checked after placement.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
# arrays as registers with their element names, and no merge of equal registers before mapping
export SYNTH_SCRIPT = $(abspath flow/synth.tcl)

# floorplan
# core 196.02 x 237.6 um: 13,481 um2 of macros and the scan netlist's cells at 52 %
export DIE_AREA = 0 0 198.18 239.76
export CORE_AREA = 1.08 1.08 197.1 238.68
export MACRO_PLACEMENT_TCL = flow/floorplan.tcl
export PIN_ORDER_FILE = flow/courser_spa.pins
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_FLOORPLAN_TCL = flow/scan_swap.tcl
export PDN_TCL = flow/pdn.tcl
export LAYER_PARASITICS_FILE = flow/parasitics.tcl

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = flow/scan_stitch.tcl
export SCAN_CHAINS = 16
export POST_RESIZE_TCL = flow/place_repair.tcl

# clock tree
# Kept out of the macro columns, the tree's branch points all sat east of the receive and replay
# buffers, and the lane and link bands got their clock over 60 to 117 um leaf wires (109 ps of skew
# at SS). A second level of sink clusters takes the place of two binary levels, and the clock gates
# are clustered within 30 um instead of 168 um. flow/cts_pre.tcl adds a trunk for core_clk.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_obstruction_aware \
	-sink_clustering_levels 2 -macro_clustering_max_diameter 30 -macro_clustering_size 8 \
	-root_buf BUFx24_ASAP7_75t_SL -buf_list {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
export SKIP_CTS_REPAIR_TIMING = 1
# Leaves more than the window ahead of the latest core_clk register get a delay buffer.
export CLOCK_BALANCE_WINDOW = 40
export CLOCK_BALANCE_CELL = BUFx4f_ASAP7_75t_SL
export PRE_CTS_TCL = flow/cts_pre.tcl
export POST_CTS_TCL = flow/cts_post.tcl
# Repair margins, from the gaps between the flow's own figures and sign-off's in run full-1:
# setup met +0.9 ps at global route and read -61.8 ps extracted at SS, on paths whose long nets
# the estimates under-read; slew met the Liberty limit of 320 ps in the flow and read up to 366 ps
# on logic nets extracted. Hold is repaired again after routing on the extracted block (flow/eco.tcl),
# so its margin here is 8 ps: at 18 ps run full-2 placed 9,537 hold buffers, three quarters of
# them on paths that met both corners without them.
export SETUP_SLACK_MARGIN = 40
export HOLD_SLACK_MARGIN = 8
export SLEW_MARGIN = 20

# routing
export PRE_GLOBAL_ROUTE_TCL = flow/grt_pre.tcl
# Clock nets that drive other clock buffers or gates go on M6 and M7 (11.9 and 12.5 ohm/um against
# M4's and M5's 20.3 and 19.3). On M4 and M5, run r1's core_clk trunk took a 152 um path for 124 um
# of span, and its first wire read 37.7 ps routed against 25.9 ps estimated at the clock tree stage.
export CLOCK_ROUTING_LAYERS = M6-M7
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_FINAL_REPORT_TCL = flow/parasitics.tcl
