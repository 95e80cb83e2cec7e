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

# Repair at global route works from estimated wires. Routed, the extracted
# hold slack at FF came out 6 ps below the estimate and one pin 4% over its
# capacitance limit (slice-12), and a top reads hold inside the block 4 to
# 6 ps worse than the block alone, so repair aims well clear of both.
export HOLD_SLACK_MARGIN = 20
export CAP_MARGIN = 10
export SLEW_MARGIN = 10
