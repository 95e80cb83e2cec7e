# Swaps of the top's fifth ECO round (top-eco5), on the fourth round's
# routed result, sourced by flow/common/eco_swap_only.tcl once the
# extraction and the constraints are read. Swaps between flavours alone:
# they move no pin, so every wire and its extraction is kept and no route
# runs.
#
# The fourth round's closing check (top-27a) read setup -64.9 ps at SS,
# where its repair had estimated +9.3 ps from placement for the nets that
# it routed again. The worst path runs from u_decoder.program_valid into
# u_scheduler/is_lin (and is_rescale, is_mul, is_set, is_baby, -47.0 to
# -32.2 ps) through program_instruction[29], whose driver u_decoder/_2706_
# (OR4x1, x 43 um) reaches the scheduler at x 330 um. The mend's OR4
# (eco_mend_stop_opcode, x 147 um, flow/top/eco_mend.tcl) reads all four
# opcode bits, so that net gained a second load and was routed again
# (21.1 fF, 205 ps of slew at the OR4's output). The TAP's g_flop[2] D
# (-15.3 ps, a path of the flow's superset mode through the scan mux) is
# the other miss.
#
# In a timing session on that result with its extraction, swaps to SLVT
# alone (eco_vt_setup, 10 ps of setup margin, hold through each swapped
# cell kept over the round's 5 ps) took every endpoint to +10.1 ps at SS
# with 23 cells and left hold at +23.5 ps (SS) and +4.9 ps (FF) as it was.
# Resizing the opcode drivers would move pins, and moving the OR4 would
# route the four nets again, in an incremental route of the whole top (the
# third round's took 81 minutes for 33 nets).

set left [eco_vt_setup $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) 200]
lappend ::eco_swap_notes "swaps (flow/top/eco5_swaps.tcl): [llength $::eco_vt_swaps]; endpoints still under the\
  setup margin of $::env(ECO_SETUP_MARGIN) ps after them: [llength $left]"
foreach item $left {
  lappend ::eco_swap_notes [format "  %s %.1f ps" {*}$item]
}
