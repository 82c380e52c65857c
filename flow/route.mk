# Layout settings for tpcc after placement

# Clock tree
export PRE_CTS_TCL = $(TPCC_ROOT)/flow/hooks/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TPCC_ROOT)/flow/hooks/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.15

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(TPCC_ROOT)/flow/hooks/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TPCC_ROOT)/flow/hooks/post_global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(TPCC_ROOT)/flow/hooks/cell_padding.tcl

# Route through overflow
# The first full pass goes on to a GDS and sign-off with the violations
# that remain, so that every check reports; a closed route is not claimed.
# The router's own limit of 45 minutes a detailed routing call comes from
# tools/ in TPCC_ROUTE_LIMIT_ARGS.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
export DETAILED_ROUTE_ARGS = -verbose 1 $(TPCC_ROUTE_LIMIT_ARGS)

# Reports
export SKIP_REPORT_METRICS = 1
