include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# global route
export MIN_CLK_ROUTING_LAYER = M5
export PRE_GLOBAL_ROUTE_TCL = $(LLC_BANK_FLOW)/route_layers.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 5 -verbose
export HOLD_SLACK_MARGIN = 6

# detailed route
export POST_DETAIL_ROUTE_TCL = $(LLC_BANK_FLOW)/route_trunk.tcl
