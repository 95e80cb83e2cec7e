# peu_slice from the clock tree to the final layout

# clock tree: BUFx12 throughout, memories hung on the register tree ahead
# of the registers (see cts_post.tcl), repair after the SDC is read again
# with the tree built
export PRE_CTS_TCL = $(COMMON_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(COMMON_FLOW)/cts_post.tcl
export CTS_DETACHED_MASTERS = fakeram*
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export CTS_MEMORY_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
export CTS_MEMORY_CLOCK_ADVANCE = 35
export CTS_SDC_FILE = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1

# The flow leaves scan_en free, so some 3,000 scan hops get hold repair too,
# and a 20 ps margin ran out of buffers (RSZ-0060 at 5,252). The margin stays
# at 10 here, and the routed block's ECO raises hold where extraction shows
# it short. Repair at global route works from estimated wires, and routed,
# one pin came out 4% over its capacitance limit (slice-12), so capacitance
# and slew are repaired with a margin.
export HOLD_SLACK_MARGIN = 10
export CAP_MARGIN = 10
export SLEW_MARGIN = 10
