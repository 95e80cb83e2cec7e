# peu from the clock tree to the final layout

# Clock: own trunk and tap buffers before the tree builder, which builds only
# the register nets; the register trees are then balanced to the slices and
# timing is repaired with the constraints read again.
export PRE_CTS_TCL = $(TOP_FLOW)/clock_trunk.tcl
export POST_CTS_TCL = $(TOP_FLOW)/clock_balance.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC = $(SDC_FILE)
export TOP_SLICE_LIB_SLOW
export TOP_CLOCK_BUFFER = BUFx16f_ASAP7_75t_L
export TOP_CLOCK_DELAY_CELL = BUFx4_ASAP7_75t_L
export TOP_CLOCK_BALANCE_PS = 10
export TOP_GATE_SINKS = 48
export TOP_SCAN_OUT_BUFFER = BUFx12f_ASAP7_75t_L
# one delay buffer at the slow corner, in ps
export TOP_CLOCK_DELAY_PS = 25
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 8

# Repair after global route works from estimated wires, so it aims clear of
# the limits that the routed wires are judged by.
export CAP_MARGIN = 10
export SLEW_MARGIN = 10

# routing and the final layout
export PRE_DETAIL_ROUTE_TCL = $(TOP_FLOW)/route_layers.tcl
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_rc.tcl
export ADDITIONAL_GDS = $(TOP_SLICE_VIEWS)/6_final.gds
