# Hold margin at the slices' pins for the top's ECO round, read after
# constraints/peu.sdc (TOP_ECO_SDC in flow/eco.mk). flow/top/clock_balance.tcl
# sets the same in the clock tree stage, where the reason is given. Sign-off
# reads constraints/peu.sdc alone.
set_clock_uncertainty -hold $::env(TOP_SLICE_HOLD_UNCERTAINTY_PS) [get_pins u_slice*/clk]

# The slice's Liberty view reads hold at its scan inputs up to 125 ps easier
# than flat timing of both netlists does (top-21: scan_in[51] into slice 5,
# +94.2 ps against -30.1 ps at SS; all of flat timing's hold misses were on
# scan_in paths into the slices). Those paths have some 700 ps of setup slack
# in function and 10 ns in shift, so the round asks 130 ps more of them: the
# scan inputs' minimum delay goes from 0 to -130 ps. $scan is the clock and
# reference that constraints/peu_scan.sdc set.
set_input_delay {*}$scan -min -130 [get_ports {scan_in[*]}]
