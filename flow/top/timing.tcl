# Timing of the top in one sign-off mode (SIGNOFF_MODE) at the slow corner,
# from the committed constraints and placement parasitics, of the placed
# database or (TOP_TIMING_STAGE=4_cts) with the clock tree built

set stage 3_place
if {[info exists ::env(TOP_TIMING_STAGE)] && $::env(TOP_TIMING_STAGE) ne ""} {
  set stage $::env(TOP_TIMING_STAGE)
}
read_db $::env(TOP_RESULTS)/$stage.odb
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}

# the slow Liberty of each Vt flavour that the cell libraries in the database name
set libraries [list $::env(TOP_SLICE_VIEWS)/peu_slice_slow.lib]
foreach lib [[ord::get_db] getLibs] {
  if {[regexp {^asap7sc7p5t_28_(L|R|SL)_} [$lib getName] -> flavour]} {
    lappend libraries {*}[glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${flavour}VT_SS_*.lib*]
  }
}
foreach library $libraries {
  read_liberty $library
}
read_sdc constraints/peu.sdc
if {$stage ne "3_place"} {
  set_propagated_clock [all_clocks]
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

puts "\n== $::env(SIGNOFF_MODE): summary at SS"
report_tns -max
report_wns -max
report_worst_slack -max
report_worst_slack -min
report_check_types -violators -max_slew -max_capacitance

puts "\n== $::env(SIGNOFF_MODE): worst setup path per group"
report_checks -path_delay max -group_path_count 1 -format end

puts "\n== $::env(SIGNOFF_MODE): worst setup endpoints"
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -unique_paths_to_endpoint -format end

puts "\n== $::env(SIGNOFF_MODE): worst setup paths"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -fields {fanout capacitance slew} -digits 1
