# The back end reads the front end's settings and adds its own. The stages from the clock
# tree on are run with this file as the design configuration, so that a change here
# reruns only those stages.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export SKIP_REPORT_METRICS = 1

# clock trees
# Timing repair runs in POST_CTS_TCL, after the SDC has been read again with the built tree.
export PRE_CTS_TCL = $(RXDFE_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(RXDFE_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The tree's own non-default rule stops repair_timing with ODB-0445. SLVT buffers take 40 ps
# off the insertion, which LVT leaves at about 390 ps.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -buf_list BUFx12f_ASAP7_75t_SL -root_buf BUFx12f_ASAP7_75t_SL
# Register gates are copied per group of their flops. A group spans at most 16 um (half
# perimeter), which keeps an ICGx5 edge on 24 flops under 45 ps at SS before routing; six
# gates load one gate driver as much as a leaf buffer's share of flops.
export RXDFE_GATE_SPAN = 16
export RXDFE_GATES_PER_DRIVER = 6
# Extraction after routing took 11 ps off the fast-corner hold slack seen at global route.
# Scan links within one leaf net start at about 12.5 ps, so 12 ps covers that loss and
# leaves those links unbuffered.
export HOLD_SLACK_MARGIN = 12
export SETUP_SLACK_MARGIN = 0

# global routing
# The kit has no antenna rules and no diode, and repair_antennas ran for over 15 minutes
# at global route without a result.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export PRE_GLOBAL_ROUTE_TCL = $(RXDFE_FLOW)/hold_start.tcl
export POST_GLOBAL_ROUTE_TCL = $(RXDFE_FLOW)/route_post.tcl

# detailed routing
# Decap cells go in before detailed routing, over about half of the free sites, so that the
# router sees their M1 and the ECO stage keeps room for its buffers; the fill after routing
# takes plain filler cells only.
export PRE_DETAIL_ROUTE_TCL = $(RXDFE_FLOW)/decap.tcl
export PRE_FILLCELL_TCL = $(RXDFE_FLOW)/fillcell_pre.tcl
export RXDFE_DECAP_SHARE = 0.5
export RXDFE_DECAP_MIN_GAP = 8
export DETAILED_ROUTE_END_ITERATION = 64

# final
export PRE_FINAL_REPORT_TCL = $(RXDFE_FLOW)/final_pre.tcl
export POST_FINAL_REPORT_TCL = $(RXDFE_FLOW)/final_post.tcl
