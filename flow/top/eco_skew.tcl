# Edits of the top's third ECO round (top-eco3), on the second round's
# routed result (top-23c), sourced by flow/common/eco.tcl (ECO_EDIT_TCL)
# inside the incremental global route and before repair.
#
# Flat timing of top-23c, with the nets across the slices' edges stitched
# (scripts/spef_stitch.py; make flat-timing-top, func at SS), misses setup
# at nine endpoints under 10 ps, each the SI pin of the first top flop after
# a slice's scan_out: a half-cycle path from the slice's end-of-chain
# lockup latch (DLLx1, on the falling edge). The slice's scan_out buffer
# (BUFx4) drives up to 1.8 kOhm of the slice's own wire and then the top's
# wire, whose delay the slice's Liberty view, which the round and sign-off
# read, does not see (sign-off reads +3.9 ps where flat timing reads
# -44.2 ps). Neither the slice nor the half cycle can change at the top, so
# each of these flops takes its clock later, through a chain of BUFx2 in
# front of its CLK pin. Each flop has 444 ps or more of setup slack on its
# other paths (from its CLK and to its D) and 62 ps or more of hold slack on
# its D pin at SS in that flat timing, and the round's hold repair follows.
#
# For each flop: the setup gain asked at its SI pin (ps), 10 ps less its
# flat slack. Buffers go in one at a time until the round's own timing
# (slow corner) reads that gain at the SI pin; a flop that needs more than
# four, or a flop, pin or connection that is not as listed, stops the round.
# What was done goes to eco.rpt (eco.tcl's open report, $report).

set eco_skew_cell BUFx2_ASAP7_75t_L
set eco_skew_most 4
# flop, the slice latch that launches into its SI pin, flat setup slack (ps)
set eco_skew_flops {
  {u_distribution/g_stage[0].data[140]$_DFF_P_} u_slice1 -44.2
  {u_collection/g_buffer[0].g_tagged.u_buffer/g_lane[0].g_entry[3].stored[48]$_DFF_P_} u_slice1 -33.6
  {u_collection/g_buffer[0].g_tagged.u_buffer/g_lane[1].g_entry[1].stored[24]$_DFF_P_} u_slice5 -26.5
  {u_scheduler/g_slot[9].scale[0]$_DFF_P_} u_slice2 -16.2
  {u_distribution/g_stage[0].data[95]$_DFF_P_} u_slice1 -13.1
  {u_collection/g_buffer[0].g_tagged.u_buffer/g_lane[0].g_entry[3].stored[4]$_DFF_P_} u_slice1 -9.1
  {u_collection/g_buffer[2].g_plain.u_buffer/g_lane[1].g_entry[3].stored[51]$_DFF_P_} u_slice7 -4.1
  {u_collection/g_buffer[0].g_tagged.u_buffer/g_lane[1].g_entry[2].stored[13]$_DFF_P_} u_slice5 3.2
  {u_collection/g_buffer[2].g_plain.u_buffer/g_lane[1].g_entry[1].stored[30]$_DFF_P_} u_slice7 3.9
}
set eco_skew_target 10.0

proc eco_skew_si_slack {flop} {
  set paths [find_timing_paths -to [get_pins $flop/SI] -path_delay max -corner slow]
  if {![llength $paths]} {
    error "eco_skew.tcl: no setup path to $flop/SI"
  }
  return [get_property [lindex $paths 0] slack]
}

puts $report "\nclock skew for the half-cycle paths from the slices' end latches\
  ($eco_skew_cell in front of CLK; slack at the SI pin at slow, round's timing, ps):"
set eco_skew_count 0
foreach {flop slice flat} $eco_skew_flops {
  set cell [get_cells -quiet $flop]
  if {[llength $cell] != 1} {
    error "eco_skew.tcl: no flop $flop"
  }
  if {![string match SDFH* [get_property $cell ref_name]]} {
    error "eco_skew.tcl: $flop is a [get_property $cell ref_name], not a scan flop"
  }
  # the SI pin's driver path starts in the slice named
  set start [find_timing_paths -to [get_pins $flop/SI] -path_delay max -corner slow]
  set start_pin [get_full_name [get_property [lindex $start 0] startpoint]]
  if {![string match "$slice/*" $start_pin] && $start_pin ne $slice} {
    error "eco_skew.tcl: the setup path to $flop/SI starts at $start_pin, not in $slice"
  }
  # A flop whose SI pin a slice's scan_out net reaches directly is
  # dont_touch since the second round (eco_keep_scan_out.tcl, kept in the
  # database), which bars the insertion at its CLK pin (RSZ-3017); only its
  # clock net changes, and the mark goes back below.
  set held [[sta::sta_to_db_inst $cell] isDoNotTouch]
  if {$held} {
    unset_dont_touch $cell
  }
  set need [expr {$eco_skew_target - $flat}]
  set before [eco_skew_si_slack $flop]
  set added 0
  set after $before
  while {$after - $before < $need} {
    if {$added == $eco_skew_most} {
      error [format "eco_skew.tcl: %d buffers give %s %.1f ps of the %.1f ps asked" \
        $added $flop [expr {$after - $before}] $need]
    }
    # at the flop, whose clock pin the chain's last buffer drives
    set box [[sta::sta_to_db_inst $cell] getBBox]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    insert_buffer -load_pins [get_pins $flop/CLK] -buffer_cell $eco_skew_cell \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
      -buffer_name eco_skew -net_name eco_skew_net
    incr added
    incr eco_skew_count
    set after [eco_skew_si_slack $flop]
  }
  if {$held} {
    set_dont_touch $cell
  }
  puts $report [format "  %s: %d buffers, %.1f -> %.1f ps (asked +%.1f; flat %.1f ps)%s" \
    $flop $added $before $after $need $flat [expr {$held ? ", dont_touch kept" : ""}]]
}
puts $report "clock skew buffers: $eco_skew_count"

source [file join [file dirname [info script]] eco_keep_scan_out.tcl]
