# The slices' scan_out nets and the cells that they drive, set dont_touch
# ahead of the ECO round's repair (sourced by flow/top/eco_setup.tcl in the
# second round and by flow/top/eco_skew.tcl in the third, flow/eco.mk): the
# half-cycle paths from the slices' end latches run on long M6 wires, and in
# top-22o a resize of one such load (wire13909) cost the scan_out[0] net its
# M6 wire and 16 ps. A count other than 64 stops the round.
# What it did goes to eco.rpt (eco.tcl's open report, $report).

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
