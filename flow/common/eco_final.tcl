# Closing figures of an ECO round, which fail it on a negative slack or a pin over its limit

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_figures.tcl]
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/6_final.odb

# The level's sign-off constraints, without the margins that the round's
# repair adds to them (ECO_SDC): top-22g passed sign-off's hold check in
# every mode and corner, and failed here at -13.4 ps at FF against the
# slices' 45 ps pin margin.
set ::clock_tree_built 1
foreach constraints $::env(ECO_FINAL_SDC) {
  source $constraints
}
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
# and again once the wires are read, for the port budgets, as sign-off
# reads them (flow/common/eco.tcl, ECO_SDC_AGAIN)
foreach constraints $::env(ECO_FINAL_SDC) {
  source $constraints
}
set_propagated_clock [all_clocks]

set report [open $::env(REPORTS_DIR)/eco.rpt a]
puts $report "\nfinal database, extracted"
set misses {}
foreach line [eco_figures $report final] {
  regexp {setup +(\S+) +hold +(\S+) +capacitance +(\d+) +slew +(\d+)} $line -> setup hold capacitance slew
  if {$setup < 0 || $hold < 0 || $capacitance > 0 || $slew > 0} {
    lappend misses $line
  }
}
close $report

# ECO_FINAL_NEXT = 1: a round whose result only feeds a further round
# (the top's first, ahead of top-eco2) lists its misses and goes on; the
# last round and sign-off judge. Any other round stops on them.
if {[llength $misses]} {
  if {[env_var_exists_and_non_empty ECO_FINAL_NEXT] && $::env(ECO_FINAL_NEXT)} {
    set report [open $::env(REPORTS_DIR)/eco.rpt a]
    puts $report "left to the next round: [llength $misses] corners with violations"
    close $report
    puts "eco_final.tcl: the ECO left violations, for the next round:\n[join $misses \n]"
  } else {
    error "eco_final.tcl: the ECO left violations:\n[join $misses \n]"
  }
}
