# An ECO round of swaps between flavours alone, on a routed database,
# written as 6_1_fill of its variant
#
# A swap between flavours of one cell moves no pin (flow/common/eco_vt.tcl
# checks the footprint), so every wire is kept and no route runs: the round
# reads the routed database and its extraction (ECO_SPEF, corner and file
# pairs), sources ECO_SWAP_TCL, which makes the swaps and may add lines for
# the report to ::eco_swap_notes, places the fill again from the flavours'
# fill cells (with LVT fill alone the filler placer stopped on DPL-0050
# beside SLVT cells, top-23c) and writes the database and its constraints. ORFS's final report and GDS steps and
# flow/common/eco_final.tcl follow, as in every round.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_figures.tcl]
source [file join [file dirname [info script]] eco_vt.tcl]
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_SOURCE)
eco_vt_read_lefs
set block [ord::get_db_block]
if {![env_var_exists_and_non_empty ECO_SPEF]} {
  error "eco_swap_only.tcl: ECO_SPEF must name the routed database's extraction"
}
if {![env_var_exists_and_non_empty ECO_SWAP_TCL]} {
  error "eco_swap_only.tcl: ECO_SWAP_TCL names no swaps"
}

# sign-off constraints with the tree built, read again once the wires are
# read, as the rounds read them (ECO_SDC_AGAIN in flow/common/eco.tcl)
proc eco_swap_only_sdc {} {
  set ::clock_tree_built 1
  foreach constraints $::env(ECO_SDC) {
    source $constraints
  }
  set_propagated_clock [all_clocks]
}
eco_swap_only_sdc
foreach {corner file} $::env(ECO_SPEF) {
  log_cmd read_spef -corner $corner $file
}
eco_swap_only_sdc

set report [open $::env(REPORTS_DIR)/eco.rpt w]
puts $report "ECO round of swaps in place on $::env(ECO_SOURCE)"
puts $report [format "hold margin %s ps, setup margin %s ps" $::env(ECO_HOLD_MARGIN) $::env(ECO_SETUP_MARGIN)]
puts $report "\nworst slack (ps) and pins over their limits"
eco_figures $report routed

# every cell but the fill: its master, place and the net on each pin
proc eco_swap_only_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $pins
}
set masters [dict create]
set places [dict create]
set pins [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  dict set pins [$inst getName] [eco_swap_only_pins $inst]
}

set ::eco_swap_notes {}
source $::env(ECO_SWAP_TCL)

eco_figures $report swapped
foreach line $::eco_swap_notes {
  puts $report $line
}
eco_vt_report $report

# Nothing but the swapped cells' masters may have changed: no cell added,
# removed or moved, and no pin on another net.
set changed 0
set seen 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isFiller]} continue
  if {![dict exists $places $name]} {
    error "eco_swap_only.tcl: $name was added"
  }
  incr seen
  if {[dict get $places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    error "eco_swap_only.tcl: $name moved"
  }
  if {[dict get $pins $name] ne [eco_swap_only_pins $inst]} {
    error "eco_swap_only.tcl: a pin of $name changed net"
  }
  if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr changed
  }
}
if {$seen != [dict size $places]} {
  foreach name [dict keys $places] {
    if {[$block findInst $name] eq "NULL"} {
      error "eco_swap_only.tcl: $name was removed"
    }
  }
}
if {$changed != [llength $::eco_vt_swaps]} {
  error "eco_swap_only.tcl: $changed cells changed master, against [llength $::eco_vt_swaps] swaps"
}
if {![design_is_routed]} {
  error "eco_swap_only.tcl: unrouted nets after the swaps"
}

log_cmd remove_fillers
log_cmd filler_placement $::env(FILL_CELLS)
global_connect
check_placement
puts $report "fill placed again; cells moved or added: 0; wires kept: all"
close $report

write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
write_db $::env(RESULTS_DIR)/6_1_fill.odb
