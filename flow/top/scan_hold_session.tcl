# Worst hold slack from each scan input in the top's ECO round's own timing
# setup (its SDC files and both corners), on the database that the round
# starts from, for flow/top/scan_hold.py. Prints SESSION CORNER PORT SLACK ENDPOINT.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SCAN_HOLD_DB)
set ::clock_tree_built 1
foreach constraints $::env(SCAN_HOLD_SDC) {
  source $constraints
}
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(SCAN_HOLD_SPEF)
}
# SCAN_HOLD_SDC_AGAIN = 1: the constraints again once the wires are read,
# as a round with ECO_SDC_AGAIN reads them (flow/common/eco.tcl)
if {[info exists ::env(SCAN_HOLD_SDC_AGAIN)] && $::env(SCAN_HOLD_SDC_AGAIN) eq "1"} {
  foreach constraints $::env(SCAN_HOLD_SDC) {
    source $constraints
  }
  set_propagated_clock [all_clocks]
}
set count 0
foreach corner $::env(CORNERS) {
  foreach port [get_ports {scan_in[*]}] {
    set path [find_timing_paths -from $port -path_delay min -group_path_count 1 -corner $corner]
    if {![llength $path]} {
      error "scan_hold_session.tcl: no hold path from [get_full_name $port] at $corner"
    }
    puts [format "SESSION %s %s %.1f %s" $corner [get_full_name $port] [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
    incr count
  }
}
puts "scan_hold_session.tcl: $count ports and corners"
