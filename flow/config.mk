PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
VIEWS_DIR := $(PROJECT_DIR)/build/flow/views
SRAM := sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
HD_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

export DESIGN_NAME = dfe
export DESIGN_NICKNAME = dfe
export PLATFORM = sky130hd

# design
export VERILOG_FILES ?= $(shell $(PROJECT_DIR)/flow/rtl_files.py)
export SDC_FILE = $(PROJECT_DIR)/constraints/dfe_func.sdc

# macro views, run-time copies made by flow/macro_views.py
export ADDITIONAL_LEFS = $(VIEWS_DIR)/$(SRAM).lef
export ADDITIONAL_LIBS = $(VIEWS_DIR)/$(SRAM)_TT_1p8V_25C_slow.lib
export ADDITIONAL_GDS = $(SRAM_KIT)/gds/$(SRAM).gds

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(HD_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(VIEWS_DIR)/$(SRAM)_TT_1p8V_25C_slow.lib
export FAST_LIB_FILES = $(HD_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(VIEWS_DIR)/$(SRAM)_TT_1p8V_25C_fast.lib
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/build/flow/views/layer_rc.tcl

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ADDER_MAP_FILE :=
export ABC_CLOCK_PERIOD_IN_PS = 12121

# floorplan
# Core 2645 um by 1763 um: 46% with the synthesized cells, their scan twins and the taps.
export DIE_AREA = 0 0 2665 1783
export CORE_AREA = 10 10 2655 1773
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export TAPCELL_TCL = $(PROJECT_DIR)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/grid_check.tcl
export MACRO_HALO_X = 6
export MACRO_HALO_Y = 10

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/pins.tcl
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/place_pre.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/place_post.tcl
export PRE_RESIZE_TCL = $(PROJECT_DIR)/flow/scan_nets.tcl
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/supplies.tcl
export PLACE_DENSITY = 0.55
# Routability mode inflated the dense loop model during global placement and pushed part of it
# over the estimate SRAMs' row into the north strip, so that its recursion's wires ran round
# the macros (run 50: one net of 421 um between pins routed at 1,721 um, setup -1.84 ns before
# the ECO). Global routing of that layout used 36% of met1 at most, with no overflow.
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_DIR)/flow/dont_use.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_DIR)/flow/supplies.tcl
# The resizer's own choice for port buffers is clkdlybuf4s15_1, a delay cell that the
# footprint rule then keeps from being sized up on the port paths.
export BUFFER_PORTS_ARGS = -buffer_cell sky130_fd_sc_hd__buf_4
# chains by scan port: 0 to 5 on mod_clk, 6 on hclk, 7 on bb_clk, as the SDCs time them
export SCAN_CHAINS = mod_clk 6 hclk 1 bb_clk 1

# routing
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4

# clock tree
# The roots stand at their pins. mod_clk gets the revision-2 tree (flow/mod_clk_tree.tcl):
# gate copies by sink group, script-built leaves, an inverter spine and branch balance. Its
# insertion delay at the clock tree stage (3.58 ns, run 35) is over the 3.3 ns that the
# specification asks there, but routed from run 26's placement it left better setup and
# fewer slew pins than the revision-1 tree (run 45). DFE_CLOCK_TREE = gates_at_root builds
# the revision-1 tree of release 1.0 (cts_pre.tcl, cts_post.tcl). Either hook sources the SDC
# again after the tree, so repair sees the port budgets that follow it.
DFE_CLOCK_TREE ?= branches
ifeq ($(DFE_CLOCK_TREE),branches)
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts_pre_branches.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_post_branches.tcl
else
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_post.tcl
endif
export DFE_FLOW_SDC = $(PROJECT_DIR)/constraints/dfe_flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
export HOLD_SLACK_MARGIN = 0.05
# Repair aims 0.2 ns past zero at each stage. Run 08's loop model recursion met at placement
# and lost 1.6 ns by sign-off, to the tree's skew, uncertainty and the routed wires.
export SETUP_SLACK_MARGIN = 0.2

# routing stages
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/grt_post.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 10 -verbose
export SKIP_REPORT_METRICS = 1

# final report
# Sign-off judges the grid and the static drop with the chip's feed points, so the flow's own
# drop analysis, which the platform points at VDD, is left out.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
