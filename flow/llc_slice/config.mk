export DESIGN_NAME = llc_slice
export DESIGN_NICKNAME = llc_slice
export PLATFORM = asap7

TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(TOP_FLOW_DIR)/../..)

# synthesis and partition views
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/flow_top/synth/llc_slice.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/llc_slice.sdc
BANK_ABSTRACT_DIR ?= $(PROJECT_DIR)/build/flow_bank/abstract
BANK_LAYOUT_DIR ?= $(PROJECT_DIR)/build/flow_bank/final

# timing view of the flow
export SIGNOFF_MODE = func
export SIGNOFF_ROLE = slow
export SIGNOFF_CORNER = SS
export LLC_DERATE_DIR ?= $(PROJECT_DIR)/build/flow_bank/derates
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(BANK_ABSTRACT_DIR)/llc_bank.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(BANK_ABSTRACT_DIR)/llc_bank_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) \
                        $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                        $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                        $(BANK_ABSTRACT_DIR)/llc_bank_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) \
                        $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                        $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                        $(BANK_ABSTRACT_DIR)/llc_bank_fast.lib

# floorplan
export LLC_BAND_HEIGHT = 140
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(TOP_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/regions.tcl
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(TOP_FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/supply.tcl

# pins and routing layers
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# scan: the top's own chains follow the banks' 64 on the scan ports
export SCAN_CHAINS = 12
export SCAN_FIRST_PORT = 64
export SCAN_FIRST_STAGES = *_sync.stage1*
# the reset synchronizers stay plain flops outside the chains, since scan_mode bypasses them in test and a
# chain would give each first stage a second load
export SCAN_EXCLUDE = u_clk_reset.stage* u_pclk_reset.stage* \
                      u_partition_ctrl.u_clk_reset_into_pclk.stage* u_partition_ctrl.u_preset_into_clk.stage*
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl

# placement
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_RESIZE_TCL = $(TOP_FLOW_DIR)/lift_regions.tcl
export TNS_END_PERCENT = 100
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(TOP_FLOW_DIR)/../common/dont_use.tcl

# clock tree
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUF = BUFx12f_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} \
	-root_buf $(CTS_ROOT_BUF) -max_skew 50
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/cts_prepare.tcl
# mean register clock arrival inside the bank from its clock pin, slow corner without derates, written with
# the bank's slow timing view
export LLC_BANK_LATENCY = $(shell cat $(BANK_ABSTRACT_DIR)/llc_bank_latency_slow.txt 2>/dev/null)
export SKIP_CTS_REPAIR_TIMING = 1
export LLC_SDC_FILE = $(PROJECT_DIR)/constraints/llc_slice.sdc
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts_repair.tcl

# global route, with the flow's own repair replaced by one that reads each corner's constraints
export MIN_CLK_ROUTING_LAYER = M6
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/route_layers.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/grt_repair.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 5 -verbose
export HOLD_SLACK_MARGIN = 6

# detailed route and the final views, with the partition's layout merged in
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)/route_trunk.tcl
export ADDITIONAL_GDS = $(BANK_LAYOUT_DIR)/llc_bank.gds
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_report.tcl
