# Edits of the top's second ECO round (top-eco2), on the first round's
# routed result (top-22q's settings), sourced by flow/common/eco.tcl
# (ECO_EDIT_TCL) inside the incremental global route and before repair;
# flow/top/eco_swaps.tcl has made the round's swaps in place before it.
#
# Sign-off of the first round's result (top-22q, runs/peu/closure.rst)
# missed setup, one register's clock spread and slew; eco_swaps.tcl takes on
# the first two, and this file the third and what keeps the first from
# coming back. Each edit is checked against the database before it is
# made, and an edit whose cell, cell type or connection differs stops the
# round.
#
# 1. Slew at FF, 21 pins up to 333.3 ps against 320 ps: the far loads of
#    u_scheduler/net13306 (97 loads in 27 x 5 um, BUFx24 place13307 at
#    its east end, 8.2 kOhm of wire in the extraction). The first round
#    freed the net for pins on slivers and routed it again at the same
#    length (264 ps in top-21), and this round's repair_design finds the
#    violation and inserts nothing (top-23a's trial). A BUFx12f at the
#    centre of the loads more than 13 um from the driver (the west half of
#    the net) drives them on a net of its own.
# 2. The slices' scan_out nets and the cells that they drive are set
#    dont_touch ahead of repair: the half-cycle paths from the slices' end
#    latches run on long M6 wires, and in top-22o a resize of one such load
#    (wire13909) cost the scan_out[0] net its M6 wire and 16 ps.
#
# What the edits did goes to eco.rpt (eco.tcl's open report, $report).

# the net on a pin: eco_vt_pin_net (flow/common/eco_vt.tcl)

# 1
set slew_net u_scheduler/net13306
set slew_driver u_scheduler/place13307
if {[get_property [eco_vt_cell $slew_driver] ref_name] ne "BUFx24_ASAP7_75t_L"
    || [eco_vt_pin_net $slew_driver/Y] ne $slew_net} {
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

# 2: flow/top/eco_keep_scan_out.tcl, which the third round (top-eco3) reads too
source [file join [file dirname [info script]] eco_keep_scan_out.tcl]
