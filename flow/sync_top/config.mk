export PLATFORM = ihp-sg13g2
export DESIGN_NAME = sync_top

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/../..)
COMMON_DIR := $(PROJECT_ROOT)/flow/common

# Runs repeat exactly only at a fixed thread count.
export NUM_CORES ?= 12

# macros: the hardened partition and the kit's srams
# The partition's views come from its own results folder (make pss_search-views).
PSS_SEARCH_VIEWS ?= $(PROJECT_ROOT)/build/pss_search/results/ihp-sg13g2/pss_search/base
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef) $(PSS_SEARCH_VIEWS)/pss_search.lef
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds) $(PSS_SEARCH_VIEWS)/6_final.gds
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) \
    $(PSS_SEARCH_VIEWS)/pss_search_slow.lib
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib) \
    $(PSS_SEARCH_VIEWS)/pss_search_fast.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# synthesis
# The partition's RTL is read too, but its Liberty makes it a black box.
SYNC_TOP_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_ROOT)/designs/sync_top.json"))["files"]))')
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(SYNC_TOP_RTL))
export SDC_FILE = $(PROJECT_ROOT)/constraints/sync_top.sdc
export BLOCK_SDC = $(SDC_FILE)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_CLOCK_PERIOD_IN_PS = 7233
export LIB_FILES = $(SLOW_LIB_FILES)
export CORNERS = slow fast

# The default ABC script gives slow logic on this kit, and the area script met the period where it did not.
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# floorplan
# floorplan.py writes the outline, the macro places, the keep-outs and the pins.
SYNC_TOP_FLOORPLAN ?= $(PROJECT_ROOT)/build/sync_top/floorplan
-include $(SYNC_TOP_FLOORPLAN)/floorplan.mk
export FOOTPRINT_TCL = $(SYNC_TOP_FLOORPLAN)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(SYNC_TOP_FLOORPLAN)/keepouts.tcl
# Every macro is locked by then, so the macro placer skips. Its halo is the plan's, for the record.
export MACRO_PLACE_HALO = 10 10
export MAKE_TRACKS = $(COMMON_DIR)/ihp_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_TAPCELL_TCL = $(FLOW_DIR)/post_tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
# removes the sram straps' vias that stand too close to a core rail's stack where a stripe straddles an sram edge
export POST_PDN_TCL = $(FLOW_DIR)/post_pdn.tcl

# scan
# The partitions' chains take scan_in and scan_out 0 to 15 through their own ports, and the top stitches its
# flops to 16 to 19, whose pins lie on the south edge.
export SCAN_ENABLE = scan_en
export SCAN_CHAINS = 4
export SCAN_FIRST_PORT = 16
export SCAN_PORT_EDGE = south
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_replace.tcl

# place
# Every top region is held to 52% of its free area. The placer lets a bin pass its target by its overflow,
# so the target is set a little lower.
export PLACE_DENSITY = 0.50
# The floorplan places every pin, so the flow skips the global placement without pins, and the chains are
# stitched after the full one.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/post_detail_place.tcl

# clock tree
# Liberty's fanout limit of 8 binds the tree too. The trunk crosses a 6.7 mm strip: with a buffer every
# 100 um it took 0.13 ns each, and the tree came out at 4.8 to 6.8 ns of latency (run T5), so the top's
# buffers stand farther apart.
# Leaves of six sinks at most keep the worst register clock pin near 120 ps at typical, against the limit of
# 150 ps (run T10 reached 150.46 ps with leaves of eight).
export CTS_CLUSTER_SIZE = 6
export CTS_BUF_DISTANCE = 400
export SKIP_CTS_REPAIR_TIMING = 1
# The SRAMs' clock pins skip the macro tree, whose delay buffers clocked them after their capture registers,
# and join the nearest register-tree leaf (sram_clocks.tcl).
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export SRAM_CLOCK_MASTERS = $(SRAMS)
export SRAM_CLOCK_PIN = A_CLK
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
# Ahead of the repair after the tree: clock nets over the fanout of 6 or spread over more than 200 um get a
# buffer for each group of at most six sinks within 200 um, and ports that meet logic directly get a buffer
# (run T7 missed both).
# The tree builder moves each clock gate toward its sinks and leaves the cell that drives its enable behind;
# place_gate_enables.tcl moves that cell beside its gate again, ahead of the repair, as in the partition. In
# T16 the stage gates of cfg_regs were left with enables of up to 3.48 ns of slew against 2.507 ns.
export CTS_ADJUST_TCL = $(FLOW_DIR)/sram_clocks_attach.tcl $(COMMON_DIR)/split_clock_nets.tcl $(COMMON_DIR)/buffer_open_ports.tcl \
    $(COMMON_DIR)/place_gate_enables.tcl
export CLOCK_SPLIT_SPAN = 200
export CLOCK_SPLIT_FANOUT = 6
# With 0.05 ns, sign-off still found hold misses of up to 0.091 ns at the fast corner (run T7).
export HOLD_SLACK_MARGIN = 0.1
# Setup is repaired to 0.1 ns at global route, where detailed routing then starts.
export SETUP_SLACK_MARGIN = 0.1

# estimates
# Each layer's resistance and capacitance fitted net by net to the extraction of a routed top, detours
# included, with sign-off's capacitance factors (rc_calibrated.tcl, written by make sync_top-rc-calibrate).
# With the kit's figures, Metal5 read about half the capacitance that the extraction gives, so the long
# clock-gate enables that global routing had put on Metal5 left repair_design at 1.0 to 1.8 ns of slew and
# reached sign-off at 3.48 ns (run T16). repair_design keeps 20% off the slew and capacitance limits.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/rc_calibrated.tcl
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
# Decap cells break Metal1 spacing (M1.b) here.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# final report
# The final figures on sign-off's extraction: each corner reads the flow's SPEF with its own capacitance
# unit (1.12 at slow, 0.88 at fast), in reports/.../6_signoff_rc.rpt.
export POST_FINAL_REPORT_TCL = $(COMMON_DIR)/final_signoff_rc.tcl
