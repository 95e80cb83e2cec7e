# One ECO round on a routed database, written as 6_1_fill of its variant

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_figures.tcl]
source [file join [file dirname [info script]] eco_vt.tcl]
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_SOURCE)
# the other flavours' cells, for swaps (ECO_VT_LEFS, flow/common/eco_vt.tcl)
eco_vt_read_lefs
set block [ord::get_db_block]

# sign-off constraints with the tree built
set ::clock_tree_built 1
foreach constraints $::env(ECO_SDC) {
  source $constraints
}
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# The extracted parasitics are read once for each corner. Read once for
# all, as the stock final report does, they left the fast corner's hold
# 6 ps off sign-off's. ECO_SPEF may name sign-off's own files instead, as
# corner and file pairs.
# A round that keeps wires must not extract here: extraction orders every
# wire again and drops its patches (top-22k: 76,595 patches gone from the
# kept wires, 30,974 M2 minimum-area misses at sign-off).
set keep_wires [expr {[env_var_exists_and_non_empty ECO_KEEP_WIRES] && $::env(ECO_KEEP_WIRES)}]
if {$keep_wires && ![env_var_exists_and_non_empty ECO_SPEF]} {
  error "eco.tcl: ECO_KEEP_WIRES needs ECO_SPEF, the routed database's extracted parasitics"
}
if {[env_var_exists_and_non_empty ECO_SPEF]} {
  set spef_files $::env(ECO_SPEF)
} else {
  set spef $::env(RESULTS_DIR)/eco_routed.spef
  define_process_corner -ext_model_index 0 X
  log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  set spef_files {}
  foreach corner $::env(CORNERS) {
    lappend spef_files $corner $spef
  }
}
foreach {corner file} $spef_files {
  log_cmd read_spef -corner $corner $file
}
# ECO_SDC_AGAIN = 1: the constraints again, now that the wires are read.
# The port budgets count from the registers' mean clock arrival, which the
# SDC takes from the timer when it is read (the sign-off tool's timing help:
# "a later load is timed wrongly until the SPEF is read again"). Read
# before the parasitics only, they gave the stream input's out_data[449]
# +4.4 ps of setup on top-22q, where sign-off read -1.4 ps and a session
# that read them again -2.0 ps. The top's first round (top-22q) ran
# without it, and keeps its settings.
if {[env_var_exists_and_non_empty ECO_SDC_AGAIN] && $::env(ECO_SDC_AGAIN)} {
  foreach constraints $::env(ECO_SDC) {
    source $constraints
  }
  set_propagated_clock [all_clocks]
}

# A level's swaps between flavours in place (flow/common/eco_vt.tcl), ahead
# of the incremental route and of the layout's record below: inside the
# incremental route, a swapped cell's nets lost their wires at its end
# (top-23b's trial: 123 nets, the slices' scan_out nets among them), and
# the swapped nets keep their extracted parasitics. The file may add lines
# for the report to ::eco_swap_notes.
set ::eco_swap_notes {}
if {[env_var_exists_and_non_empty ECO_SWAP_TCL]} {
  source $::env(ECO_SWAP_TCL)
}

# Nets that repair adds or changes get placement estimates, and every other
# net keeps its extracted parasitics.
est::set_parasitics_src placement

set report [open $::env(REPORTS_DIR)/eco.rpt w]
puts $report "ECO round on $::env(ECO_SOURCE)"
puts $report [format "hold margin %s ps, capacitance margin %s%%, slew margin %s%%" \
  $::env(ECO_HOLD_MARGIN) $::env(ECO_CAP_MARGIN) $::env(ECO_SLEW_MARGIN)]
puts $report "\nworst slack (ps) and pins over their limits"
# (after the swaps in place, where the level has any)
eco_figures $report [expr {[env_var_exists_and_non_empty ECO_SWAP_TCL] ? "swapped" : "routed"}]
foreach line $::eco_swap_notes {
  puts $report $line
}

# layout before the edits
log_cmd remove_fillers
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set connections [dict create]
set wired [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set connections [$net getName] [net_pins $net]
  if {[$net getWire] ne "NULL"} {
    dict set wired [$net getName] 1
  }
}

# Repair. The global router gets its layers and adjustments in the flow's
# order. The database holds the detailed router's layers by now, and the top
# gives its global router one more (M8, with no capacity).
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
}
source_step_tcl PRE GLOBAL_ROUTE
# The round's clock nets on layers of their own (the top: M6 and M7, where
# the flow gives M4 to M7). In top-22k the copied trunk buffer's 180 um
# input came back on M4 (M6 in top-22g's full route), some 96 ps, which
# left its end latches 22.9 ps short of hold at FF. With ECO_ROUTE =
# incremental, the guides of this incremental route are the ones that the
# detailed router follows.
if {[env_var_exists_and_non_empty ECO_CLOCK_LAYERS]} {
  log_cmd set_routing_layers -clock $::env(ECO_CLOCK_LAYERS)
}
log_cmd global_route -start_incremental

# A level's own edits before repair, inside the incremental route so that
# their nets get guides (the top's clock nets, flow/top/eco_clock.tcl).
# They may write to the report.
if {[env_var_exists_and_non_empty ECO_EDIT_TCL]} {
  source $::env(ECO_EDIT_TCL)
}
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
# A fanout limit of the round's own, where the level asks for one: the
# full route of top-22a and top-22g left a u_scheduler net of 88 to 97 loads
# within 27 x 5 um at 335 ps of slew at FF, with 26 ps at its driver.
# (Top-22i tried 64: 34 fanout misses mended, and the estimate's setup fell
# to -10.2 ps; no level sets it now.)
if {[env_var_exists_and_non_empty ECO_MAX_FANOUT]} {
  set_max_fanout $::env(ECO_MAX_FANOUT) [current_design]
}
log_cmd repair_design -cap_margin $::env(ECO_CAP_MARGIN) -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
# setup repair only where the level asks for it (the top), and not in a
# round that sets ECO_SETUP_REPAIR to 0, where the margin guards the hold
# repair alone (the top's third round: on top-23c the setup repair resized
# 34 gates at 37 endpoints under the margin, which each cost their nets'
# wires, and gained nothing)
if {[env_var_exists_and_non_empty ECO_SETUP_MARGIN]
    && !([info exists ::env(ECO_SETUP_REPAIR)] && $::env(ECO_SETUP_REPAIR) eq "0")} {
  log_cmd repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_gate_cloning -verbose
}
# Hold repair keeps the setup margin clear as well, as the flow's own repair
# does (ORFS passes both margins): in top-22k it spent the setup repair's
# 5 ps and more with a buffer on s_axis_tvalid, whose path to the stream
# input's gate estimated +4.6 ps in the round and read -9.3 ps routed.
set hold_setup_margin {}
if {[env_var_exists_and_non_empty ECO_SETUP_MARGIN]} {
  set hold_setup_margin [list -setup_margin $::env(ECO_SETUP_MARGIN)]
}
log_cmd repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$hold_setup_margin -verbose

# Hold repair can leave endpoints short of the margin (RSZ-0064). A delay
# cell then goes in front of each one that has the setup slack for it. It
# takes about 20 ps at SS, so 50 ps of setup slack keeps the path clear.
# Reading a setup slack invalidates the hold path ends found before it, so
# their pins are taken first.
proc short_endpoints {margin} {
  set pins [dict create]
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint -slack_max $margin] {
    set pin [get_property $path_end endpoint]
    set slack [get_property $path_end slack]
    set name [get_full_name $pin]
    if {![dict exists $pins $name] || $slack < [lindex [dict get $pins $name] 1]} {
      dict set pins $name [list $pin $slack]
    }
  }
  return [dict values $pins]
}

set setup_guard 50.0
set skipped {}
for {set round 1} {$round <= 3} {incr round} {
  set short {}
  foreach item [short_endpoints $::env(ECO_HOLD_MARGIN)] {
    set pin [lindex $item 0]
    if {[get_property $pin is_port]} {
      lappend skipped "[get_full_name $pin] (port)"
      continue
    }
    set setup_slack [get_property $pin slack_max]
    if {$setup_slack ne "" && $setup_slack < $setup_guard} {
      lappend skipped [format "%s (setup %.1f ps)" [get_full_name $pin] $setup_slack]
      continue
    }
    lappend short $pin
  }
  if {![llength $short]} break
  puts "eco: round $round, [llength $short] endpoints under the hold margin"
  # The nets need a prefix of their own: with one prefix for both, a buffer
  # and the net it drives got the same name (top-22a), which a Verilog
  # netlist cannot hold.
  foreach pin $short {
    insert_buffer -load_pins $pin -buffer_cell $::env(ECO_DELAY_CELL) -buffer_name eco_hold -net_name eco_hold_net
  }
}
set skipped [lsort -unique $skipped]
set left {}
foreach item [short_endpoints $::env(ECO_HOLD_MARGIN)] {
  lassign $item pin slack
  lappend left [format "%s %.1f ps" [get_full_name $pin] $slack]
}

puts $report "\nafter repair, changed nets estimated"
eco_figures $report repaired

# Only the new and resized cells are legalised. Every other cell is
# locked while the placer runs.
if {[env_var_exists_and_non_empty CELL_PAD_IN_SITES_DETAIL_PLACEMENT]} {
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
  set master [[$inst getMaster] getName]
  if {[dict get $masters $name] ne $master && ![eco_vt_same_footprint [dict get $masters $name] $master]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# changes, and the nets whose pins changed or moved
set inserted {}
set resized {}
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set moved [expr {[dict exists $places $name]
    && [dict get $places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]}]
  if {![dict exists $masters $name]} {
    lappend inserted [list $name $master]
  } elseif {[dict get $masters $name] ne $master && !$moved
            && [eco_vt_same_footprint [dict get $masters $name] $master]} {
    # a swap between flavours in place: every pin where it was
    continue
  } elseif {[dict get $masters $name] ne $master} {
    lappend resized [list $name "[dict get $masters $name] -> $master"]
  } elseif {[dict get $places $name] eq [list {*}[$inst getLocation] [$inst getOrient]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set removed {}
dict for {name master} $masters {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed [list $name $master]
  }
}
# A net that repair took apart and put together again under its old name
# and pins has lost its wire (132 nets in top-22j's round): it counts as
# changed too.
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]
      || ([dict exists $wired $name] && [$net getWire] eq "NULL")} {
    dict set touched $name $net
  }
}

# ECO_KEEP_WIRES unset or 0: every signal wire goes, and the router works
# from the guides. The untouched nets keep those of the flow's global route,
# and the changed ones get theirs from the incremental route. Destroying
# only the changed nets' wires does not serve in this session: read back in
# a new session, the kept wires gave the router's first pass 266,000
# violations by 30% of the slice, with or without the kept nets' guides,
# and the run crashed after 20 minutes (213,264 by 10% of the top in
# top-22h).
# ECO_KEEP_WIRES = 1: only the changed nets' wires go. The round stops here
# and writes its database and a DEF. With ECO_ROUTE = held,
# flow/common/eco_route_held.py routes the changed nets in a session of its
# own, from the DEF, with every kept wire held as special wiring (the
# sign-off tool's closing help, "ECOs"); with ECO_ROUTE = incremental,
# flow/common/eco_route_incr.py runs the detailed router on the database
# itself, every kept wire a plain routed net. The 266,000 and 213,264
# violations above came from rounds that had extracted their own
# parasitics, which drops every kept wire's patches (top-22k); with the
# routed database's SPEF read instead, top-22m's round gave the
# incremental route 430 violations by 10% of its first pass.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {$keep_wires && ![dict exists $touched [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: [llength $inserted] cells inserted, [llength $resized] resized, [llength $removed] removed,\
  [dict size $touched] nets changed, wires of $destroyed nets destroyed"
log_cmd global_route -end_incremental
# Nets that lose their wires after the check above count as changed too.
# Top-22m's route session found 131 nets without wire that the list did not
# name: 77 one-pin nets (unread input ports) that never had a wire, and 54
# nets that had one in the routed top (_0103_, op_user[7]). The incremental
# route's end is the only step between that check and the list, so it is
# the likely cause; not traced net by net.
if {$keep_wires} {
  set lost {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $wired $name] && [$net getWire] eq "NULL" && ![dict exists $touched $name]} {
      dict set touched $name $net
      lappend lost $name
    }
  }
  puts "eco: [llength $lost] more nets without their wires after the incremental route, counted as changed:\
    [lrange [lsort $lost] 0 9]"
}

# each new cell with the first pin that it drives
proc first_load {inst_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set loads {}
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isInputSignal]} {
        lappend loads [[$other getInst] getName]/[[$other getMTerm] getName]
      }
    }
    foreach bterm [[$iterm getNet] getBTerms] {
      lappend loads [$bterm getName]
    }
    if {[llength $loads] > 1} {
      return "[lindex [lsort $loads] 0] and [expr {[llength $loads] - 1}] more"
    }
    return [lindex $loads 0]
  }
  return ""
}

set counts [dict create]
foreach item $inserted {
  dict incr counts [lindex $item 1]
}
puts $report "\ncells inserted: [llength $inserted] ([join [lsort [lmap {master count} $counts {list $master $count}]] {, }])"
foreach item [lsort -index 0 -dictionary $inserted] {
  lassign $item name master
  puts $report [format "  %-24s %-22s before %s" $name $master [first_load $name]]
}
puts $report "cells resized: [llength $resized]"
foreach item [lsort -index 0 -dictionary $resized] {
  puts $report "  [join $item {  }]"
}
puts $report "cells removed: [llength $removed]"
foreach item [lsort -index 0 -dictionary $removed] {
  puts $report "  [join $item {  }]"
}
eco_vt_report $report
puts $report "hold endpoints under the margin after repair, estimated: [llength $left]"
foreach item $left {
  puts $report "  $item"
}
puts $report "of them left without a delay cell: [llength $skipped]"
foreach item $skipped {
  puts $report "  $item"
}
if {$keep_wires} {
  puts $report "nets with changed or moved pins: [dict size $touched], their wires destroyed, the rest kept"
} else {
  puts $report "nets with changed or moved pins: [dict size $touched], all signal nets routed again"
}
close $report
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

if {$keep_wires} {
  set names [open $::env(RESULTS_DIR)/6_eco_changed_nets.txt w]
  puts $names [join [lsort [dict keys $touched]] \n]
  close $names
  write_db $::env(RESULTS_DIR)/6_eco_unrouted.odb
  write_def $::env(RESULTS_DIR)/6_eco_unrouted.def
  exit
}

# detailed route of every signal net, as the flow's route stage runs it
source_step_tcl PRE DETAIL_ROUTE
source [file join [file dirname [info script]] route_args.tcl]
set route_args [eco_detail_route_args]
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
log_cmd detailed_route {*}$route_args

set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
  write_db $::env(RESULTS_DIR)/eco_failed.odb
  error "eco.tcl: $violations routing violations left, see $::env(REPORTS_DIR)/eco_route_drc.rpt"
}
if {![design_is_routed]} {
  error "eco.tcl: unrouted nets left"
}

# fill and supply
log_cmd filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set report [open $::env(REPORTS_DIR)/eco.rpt a]
puts $report "routing violations: $violations"
close $report

write_db $::env(RESULTS_DIR)/6_1_fill.odb
