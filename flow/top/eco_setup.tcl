# The top's second ECO round (top-eco2), on the first round's routed result
# (top-22q's settings), sourced by flow/common/eco.tcl (ECO_EDIT_TCL) inside
# the incremental global route and before repair. The round reads the
# constraints again once the wires are read (ECO_SDC_AGAIN), so that the
# port budgets count as sign-off counts them.
#
# Sign-off of the first round's result (top-22q, runs/peu/closure.rst)
# missed three things that this file takes on; each edit is checked
# against the database before it is made, and an edit whose cell, cell
# type or connection differs stops the round.
#
# 1. Setup, -5.9 ps at SS over six endpoints: the slice's scan_out[0] into
#    u_distribution/g_stage[0].data[140] (a half-cycle path from the
#    slice's end latch over 108 um of M6 into wire13909), the gate enable
#    of g_stage[0]'s copy 1 from u_scheduler/job_active, and the stream
#    ports' paths into u_stream_input and the stream output's gates. In a
#    timing session on top-22q with its extraction, swaps to SLVT alone
#    (flow/common/eco_vt.tcl, eco_vt_setup) took every endpoint to +4.3 ps
#    or better with 45 cells, and moved no pin, so every wire stays. Resizes
#    would move pins: in top-22o a resize of wire13909 cost the scan_out[0]
#    net its M6 wire and 16 ps.
# 2. The slices' scan_out nets and the cells that they drive are set
#    dont_touch ahead of repair, for the same reason.
# 3. The port registers' spread at SS: u_stream_input.u_register/
#    out_data[365] is clocked 47.24 ps before the port registers' mean,
#    against 47.17 ps. Its leaf buffer clkbuf_1_0__f_u_stream_input.
#    u_register/main_clock_copy_11 (BUFx8, 12 registers, all of them the
#    stream input's, 641.0 to 641.5 ps in the session) goes to RVT: +8.4 ps
#    of arrival at SS and +2.4 at FF in the session, setup at the 12
#    registers' inputs better by 8 ps, hold there still over 34 ps.
# 4. Slew at FF, 21 pins up to 333.3 ps against 320 ps: the far loads of
#    u_scheduler/net13306 (97 loads in 27 x 5 um, BUFx24 place13307 at
#    its east end, 8.2 kOhm of wire in the extraction). The first round
#    freed the net for pins on slivers and routed it again at the same
#    length (264 ps in top-21), and this round's repair_design finds the
#    violation and inserts nothing. A BUFx12f at the centre of the loads
#    more than 13 um from the driver (the west half of the net) drives
#    them on a net of its own.
#
# What is left under the margin and the nets held go to eco.rpt (eco.tcl's
# open report, $report); eco.tcl lists the swaps.

# the net on a pin of a cell, by name, through the timer
proc eco_setup_net {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1} {
    error "eco_setup.tcl: no pin $pin_name"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] != 1} {
    error "eco_setup.tcl: $pin_name is not connected"
  }
  return [get_full_name $net]
}

# 3, first, since it moves the arrivals that setup and hold read
set leaf clkbuf_1_0__f_u_stream_input.u_register/main_clock_copy_11
set leaf_master [get_property [eco_vt_cell $leaf] ref_name]
if {$leaf_master ne "BUFx8_ASAP7_75t_L"} {
  error "eco_setup.tcl: $leaf is $leaf_master, not BUFx8_ASAP7_75t_L"
}
if {[eco_setup_net $leaf/Y] ne [eco_setup_net {u_stream_input.u_register/out_data[365]$_DFF_P_/CLK}]} {
  error "eco_setup.tcl: $leaf does not clock u_stream_input.u_register/out_data\[365\]"
}
eco_vt_swap $leaf R "port registers' spread: out_data\[365\] 47.24 ps before the mean at SS in top-22q, limit 47.17"

# 4, before the swaps, since it moves the loads' arrivals
set slew_net u_scheduler/net13306
set slew_driver u_scheduler/place13307
if {[get_property [eco_vt_cell $slew_driver] ref_name] ne "BUFx24_ASAP7_75t_L"
    || [eco_setup_net $slew_driver/Y] ne $slew_net} {
  error "eco_setup.tcl: $slew_driver is not the BUFx24 that drives $slew_net"
}
set driver_pin [get_pins $slew_driver/Y]
set loads [get_pins -of_objects [get_nets $slew_net] -filter "direction==input"]
if {[llength $loads] != 97} {
  error "eco_setup.tcl: $slew_net has [llength $loads] loads, not 97"
}
proc eco_setup_xy {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
lassign [eco_setup_xy $driver_pin] dx dy
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set far {}
set sx 0.0
set sy 0.0
foreach load $loads {
  lassign [eco_setup_xy $load] x y
  if {abs($x - $dx) + abs($y - $dy) > 13 * $dbu} {
    lappend far $load
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
}
if {[llength $far] < 20 || [llength $far] > 80} {
  error "eco_setup.tcl: [llength $far] loads of $slew_net lie over 13 um from its driver"
}
set location [list [expr {$sx / [llength $far] / $dbu}] [expr {$sy / [llength $far] / $dbu}]]
insert_buffer -load_pins $far -buffer_cell BUFx12f_ASAP7_75t_L -location $location \
  -buffer_name eco_slew -net_name eco_slew_net
puts $report "\nslew: [llength $far] of the 97 loads of $slew_net behind a BUFx12f at\
  [format {(%.1f, %.1f)} {*}$location] um"

# 1
set left [eco_vt_setup $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) 200]
puts $report "\nsetup edits (flow/top/eco_setup.tcl): endpoints still under the setup margin of\
  $::env(ECO_SETUP_MARGIN) ps after the swaps: [llength $left]"
foreach item $left {
  puts $report [format "  %s %.1f ps" {*}$item]
}

# 2
set kept {}
foreach slice [get_cells -quiet -filter "ref_name==peu_slice" *] {
  foreach pin [get_pins -quiet -of_objects $slice -filter "direction==output"] {
    if {![string match {*/scan_out\[*\]} [get_full_name $pin]]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set_dont_touch $net
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $load]
      if {[get_property $cell ref_name] eq "peu_slice"} continue
      set_dont_touch $cell
    }
    lappend kept [get_full_name $net]
  }
}
if {[llength $kept] != 64} {
  error "eco_setup.tcl: [llength $kept] scan_out nets found, not 64 (8 slices, 8 chains each)"
}
puts $report "scan_out nets of the slices and their loads held from repair: [llength $kept]"
