export PLATFORM = ihp-sg13g2
export DESIGN_NAME = pss_search

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/../..)
COMMON_DIR := $(PROJECT_ROOT)/flow/common

export NUM_CORES ?= 6

# synthesis
# The ECO stage synthesises the changed RTL from a folder of its own (mk/pss_search_eco.mk).
PSS_SEARCH_RTL ?= $(PROJECT_ROOT)/rtl
export VERILOG_FILES = $(addprefix $(PSS_SEARCH_RTL)/, \
    sync_pkg.sv clock_gate.sv rotator.sv pss_ref_table.sv pss_ref.sv \
    corr_lanes.sv energy_comb.sv peak_top4.sv peak_port.sv pss_search.sv)
export SDC_FILE = $(PROJECT_ROOT)/constraints/pss_search.sdc
export BLOCK_SDC = $(SDC_FILE)
export SYNTH_HDL_FRONTEND = slang
# Cells keep their module's name only in hierarchical synthesis, which placement regions and ECOs rely on.
export SYNTH_HIERARCHICAL = 1
export ABC_CLOCK_PERIOD_IN_PS = 7233
export LIB_FILES = $(SLOW_LIB_FILES)
export CORNERS = slow fast

# The default ABC script gives slow logic on this kit, so the area script, which maps for delay, is used. The
# buffers that ABC leaves are taken out again at the floorplan.
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# parasitics
export LAYER_PARASITICS_FILE = $(COMMON_DIR)/ihp_signoff_rc.tcl

# floorplan
# The core holds the placed netlist at 58%: 594,951 um2 of logic with every flop priced as its scan twin, and
# 28,355 um2 for the 3,907 tie cells that the floorplan splits out (mostly RESET_B of flops without reset).
# 623,306 um2 / 0.58 at 2.4:1 gives 3,346 sites by 178 rows. The margins are 10 sites and one row.
export DIE_AREA = 0 0 1615.68 680.40
export CORE_AREA = 4.80 3.78 1610.88 676.62
export MAKE_TRACKS = $(COMMON_DIR)/ihp_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal4
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export IO_PLACER_V = Metal4
export IO_PLACER_H = Metal3
export PLACE_PINS_ARGS = -min_distance 4 -min_distance_in_tracks

# scan
export SCAN_ENABLE = scan_en
export SCAN_CHAINS = 4
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_replace.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_DIR)/scan_stitch.tcl

# place
export PLACE_DENSITY_LB_ADDON = 0.2

# clock tree
# Liberty's fanout limit of 8 binds the tree too.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
# Left to itself the tree builder takes sg13g2_buf_16 throughout. Its 1,243 buffers took 56,400 um2, mostly
# in energy_comb, which then had no free sites left for the repairs after the tree.
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_DIR)/post_cts.tcl
export CTS_ADJUST_TCL = $(COMMON_DIR)/place_gate_enables.tcl $(COMMON_DIR)/port_register_skew.tcl
export PORT_SKEW_MARGIN = 0.2
export PORT_SKEW_SKIP = clk scan_en test_mode scan_in scan_out
export HOLD_SLACK_MARGIN = 0.05
# Run P3 met setup after the tree, and then lost a median of 0.64 ns at global route on the endpoints within
# 0.5 ns of failing, most of them in energy_comb, where crowded Metal3 makes the router detour. The post-tree
# repair therefore aims 0.6 ns above zero.
export POST_CTS_SETUP_MARGIN = 0.6

# route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_adjust.tcl
# Legalising the repair's cells and the antenna diodes after it moves cells by up to 23 um and reroutes their
# nets, which cost 0.17 ns of setup. The repair at global route aims that far above zero.
export SETUP_SLACK_MARGIN = 0.2
# Decap cells break Metal1 spacing (M1.b) here.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# final report
# The final figures on sign-off's extraction, each corner with its capacitance unit (6_signoff_rc.rpt). The
# hook runs after the final database is written, so the layout does not change with it.
export POST_FINAL_REPORT_TCL = $(COMMON_DIR)/final_signoff_rc.tcl
