include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# clock tree
export CTS_BUF_LIST = BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_ROOT_BUF = BUFx16f_ASAP7_75t_L
export CTS_MAX_SKEW = 50
export CTS_BUF_DISTANCE = 100
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} \
	-root_buf $(CTS_ROOT_BUF) -max_skew $(CTS_MAX_SKEW) -distance_between_buffers $(CTS_BUF_DISTANCE)
export PRE_CTS_TCL = $(LLC_BANK_FLOW)/cts_prepare.tcl

# timing repair behind the tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LLC_BANK_FLOW)/cts_repair.tcl
export LLC_SDC_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 6
