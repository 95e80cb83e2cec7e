# Edits of the top's fourth ECO round (top-eco4), sourced by
# flow/common/eco.tcl (ECO_EDIT_TCL): the functional ECO of the top RTL's
# mend (flow/top/eco_mend.tcl), then the scan for the flops without a scan
# cell (flow/top/eco_scan.tcl), which finds BIST_CONTROL's flops on the
# falling edge once the first has moved their clock.
source [file join [file dirname [info script]] eco_mend.tcl]
source [file join [file dirname [info script]] eco_scan.tcl]
