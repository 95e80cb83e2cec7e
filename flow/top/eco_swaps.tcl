# Swaps in place of the top's second ECO round (top-eco2), on the first
# round's routed result (top-22q's settings), sourced by flow/common/eco.tcl
# (ECO_SWAP_TCL) once the extraction and the constraints are read, ahead of
# its incremental route: a swap between flavours moves no pin
# (flow/common/eco_vt.tcl), so the swapped cells' nets keep their wires and
# their extracted parasitics. The round reads the constraints again once the
# wires are read (ECO_SDC_AGAIN), so that the port budgets count as sign-off
# counts them. flow/top/eco_setup.tcl makes the round's other edits.
#
# Sign-off of the first round's result (top-22q, runs/peu/closure.rst)
# missed two things that this file takes on; each swap is checked against
# the database before it is made, and one whose cell, cell type or
# connection differs stops the round.
#
# 1. The port registers' spread at SS: u_stream_input.u_register/
#    out_data[365] is clocked 47.24 ps before the port registers' mean,
#    against 47.17 ps. Its leaf buffer clkbuf_1_0__f_u_stream_input.
#    u_register/main_clock_copy_11 (BUFx8, 12 registers, all of them the
#    stream input's, 641.0 to 641.5 ps in a timing session on top-22q with
#    its extraction) goes to RVT: +8.4 ps of arrival at SS and +2.4 at FF in
#    the session, setup at the 12 registers' inputs better by 8 ps, hold
#    there still over 34 ps. First, since it moves the arrivals that setup
#    and hold read.
# 2. Setup, -5.9 ps at SS over six endpoints: the slice's scan_out[0] into
#    u_distribution/g_stage[0].data[140] (a half-cycle path from the
#    slice's end latch over 108 um of M6 into wire13909), the gate enable
#    of g_stage[0]'s copy 1 from u_scheduler/job_active, and the stream
#    ports' paths into u_stream_input and the stream output's gates. In the
#    same session, swaps to SLVT alone (eco_vt_setup, to the round's setup
#    margin, keeping its hold margin) took every endpoint to +4.3 ps or
#    better with 45 cells. Resizes would move pins: in top-22o a resize of
#    wire13909 cost the scan_out[0] net its M6 wire and 16 ps.

# the net on a pin: eco_vt_pin_net (flow/common/eco_vt.tcl)

# 1
set leaf clkbuf_1_0__f_u_stream_input.u_register/main_clock_copy_11
set leaf_master [get_property [eco_vt_cell $leaf] ref_name]
if {$leaf_master ne "BUFx8_ASAP7_75t_L"} {
  error "eco_swaps.tcl: $leaf is $leaf_master, not BUFx8_ASAP7_75t_L"
}
if {[eco_vt_pin_net $leaf/Y] ne [eco_vt_pin_net {u_stream_input.u_register/out_data[365]$_DFF_P_/CLK}]} {
  error "eco_swaps.tcl: $leaf does not clock u_stream_input.u_register/out_data\[365\]"
}
eco_vt_swap $leaf R "port registers' spread: out_data\[365\] 47.24 ps before the mean at SS in top-22q, limit 47.17"

# 2
set left [eco_vt_setup $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) 200]
lappend ::eco_swap_notes "swaps (flow/top/eco_swaps.tcl): [llength $::eco_vt_swaps]; endpoints still under the\
  setup margin of $::env(ECO_SETUP_MARGIN) ps after them: [llength $left]"
foreach item $left {
  lappend ::eco_swap_notes [format "  %s %.1f ps" {*}$item]
}
