# Hold margin at the slices' clock pins for the top's ECO round, read after
# constraints/peu.sdc (TOP_ECO_SDC in flow/eco.mk). flow/top/clock_balance.tcl
# sets the same in the clock tree stage, where the reason is given. Sign-off
# reads constraints/peu.sdc alone.
set_clock_uncertainty -hold $::env(TOP_SLICE_HOLD_UNCERTAINTY_PS) [get_pins u_slice*/clk]
