# The top's clock edits in its ECO round, sourced by flow/common/eco.tcl
# (ECO_EDIT_TCL) inside the incremental global route and before repair.
#
# 1. Copies of trunk buffers. The tree builder copied the end latches' trunk
#    buffers of columns 0 and 3 (clone_1_clock_latches_0 and _3 in top-21)
#    and fed the copies from the tap, past the delay chain that the clock
#    balance put behind the originals: 34 end latches were clocked 276 ps
#    before the port registers' mean at SS. Each copy's input moves to the
#    end of its original's delay chain, where the tree's root buffer reads,
#    so that the copy stands beside the root: one buffer and a long wire
#    against the tree's two buffer levels. (In top-22a's trial sign-off the
#    copy's 180 um of wire on the chain's last BUFx4 made the originals'
#    latches 39 ps later as well, and 40 end latches ended 47 to 64 ps after
#    the mean. A BUFx12f of its own in front of that wire was tried in the
#    round's session: the placement estimate of the wire put the latches'
#    scan_out paths at -151 ps, so it waits for a routed trial.)
#    ECO_CLOCK_COPY_DROP_STAGES (0 unless set) takes that many of the delay
#    chain's last stages out when a copy joins its end, their loads moved to
#    the stage before: on top-22a's trial database a stage of the chain was
#    some 38 ps at SS, about what the copy's wire added.
# 2. Clock nets whose sinks see more than ECO_CLOCK_SLEW_PS of slew. The
#    sign-off limit is 60 ps at TT. Top-21's TAP clock leaves reached 101 ps
#    at SS against 95.8 ps at TT, so SS reads some 5% high; 56 ps at SS
#    leaves a few ps for the new route. The sinks are cut along the net's
#    longer side into groups of at most ECO_CLOCK_GROUP, each behind a
#    buffer at its centre, so that the long wire drives buffer inputs and
#    no flip-flop.
#
# The moved and new nets keep no parasitics until they are routed: this
# OpenROAD does not estimate a net that a script reconnects while extracted
# parasitics are loaded. Their sinks see their clock later in the routed
# result than here (the TAP leaves' wires reached 101 ps of slew, some 40 to
# 50 ps of wire delay), so each of them gets a hold uncertainty of
# ECO_CLOCK_HOLD_PS in place of the clock's 8 ps, in this session only.

set clock_edits {}
set edited_sinks {}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc eco_input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# the clock pins of registers and latches behind a clock buffer's output, through further buffers
proc eco_clock_sinks {pin} {
  set sinks {}
  foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==input"] {
    set cell [get_cells -of_objects $load]
    if {[string match BUF* [get_property [get_lib_cells -of_objects $cell] name]]} {
      lappend sinks {*}[eco_clock_sinks [get_pins [get_full_name $cell]/Y]]
    } else {
      lappend sinks [get_full_name $load]
    }
  }
  return $sinks
}

set copy_drop_stages [expr {[info exists ::env(ECO_CLOCK_COPY_DROP_STAGES)] ? $::env(ECO_CLOCK_COPY_DROP_STAGES) : 0}]
# the copies first: taking a stage out destroys an instance
set copies {}
foreach inst [$block getInsts] {
  if {[regexp {^clone_\d+_(clock_(?:slices|registers|gates|latches)_\d+)$} [$inst getName] -> original_name]} {
    lappend copies [list $inst $original_name]
  }
}
foreach copy $copies {
  lassign $copy inst original_name
  set original [$block findInst $original_name]
  if {$original eq "NULL"} {
    error "eco_clock.tcl: no original of [$inst getName]"
  }
  # down the original's chain of single-load buffers to the tree's root
  set net [[$original findITerm Y] getNet]
  set previous $net
  set chain {}
  while {1} {
    set loads [eco_input_loads $net]
    if {[llength $loads] != 1} break
    set next [[lindex $loads 0] getInst]
    if {![string match BUF* [[$next getMaster] getName]]} break
    lappend chain $next
    set previous $net
    set net [[$next findITerm Y] getNet]
  }
  # the chain's last delay stages out, the root buffer on the stage before
  for {set dropped 0} {$dropped < $copy_drop_stages} {incr dropped} {
    set stage [lindex $chain end-1]
    if {$stage eq "" || ![string match *delay* [$stage getName]]} {
      error "eco_clock.tcl: no delay stage left in front of the tree root of $original_name to take out"
    }
    set stage_input [[$stage findITerm A] getNet]
    foreach load [eco_input_loads $previous] {
      $load disconnect
      $load connect $stage_input
    }
    set stage_name [$stage getName]
    set stage_master [[$stage getMaster] getName]
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $previous
    set previous $stage_input
    set chain [lreplace $chain end-1 end-1]
    set root [lindex $chain end]
    lappend edited_sinks {*}[eco_clock_sinks [get_pins [$root getName]/Y]]
    lappend clock_edits "$original_name: delay stage $stage_name ($stage_master) taken out, [$root getName] on [$previous getName]"
  }
  set input [$inst findITerm A]
  set old [[$input getNet] getName]
  $input disconnect
  $input connect $previous
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [$inst getName]/Y]] -filter "direction==input"] {
    lappend edited_sinks [get_full_name $pin]
  }
  lappend clock_edits "[$inst getName] input moved from $old to [$previous getName]"
}

set slow_nets [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $::env(ECO_CLOCK_SLEW_PS)} continue
  set net [get_full_name [get_nets -of_objects $pin]]
  if {![dict exists $slow_nets $net] || $slew > [dict get $slow_nets $net]} {
    dict set slow_nets $net $slew
  }
}
set group_size $::env(ECO_CLOCK_GROUP)
set split_index 0
foreach net_name [lsort [dict keys $slow_nets]] {
  # the timer's names: odb escapes the brackets that they hold
  set sinks {}
  foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction==input"] {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    lappend sinks [list [get_full_name $pin] $x $y]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sinks [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set groups [expr {int(ceil([llength $sinks] / double($group_size)))}]
  set per_group [expr {int(ceil([llength $sinks] / double($groups)))}]
  for {set first 0} {$first < [llength $sinks]} {incr first $per_group} {
    set group [lrange $sinks $first [expr {$first + $per_group - 1}]]
    set x 0.0
    set y 0.0
    foreach sink $group {
      set x [expr {$x + [lindex $sink 1]}]
      set y [expr {$y + [lindex $sink 2]}]
    }
    set x [expr {$x / [llength $group] / $dbu}]
    set y [expr {$y / [llength $group] / $dbu}]
    set pins [lmap sink $group {lindex $sink 0}]
    insert_buffer -net [get_nets $net_name] -load_pins [get_pins $pins] -buffer_cell $::env(ECO_CLOCK_BUFFER) \
      -location [list $x $y] -buffer_name eco_clock_$split_index -net_name eco_clock_net_$split_index
    incr split_index
    lappend edited_sinks {*}$pins
  }
  lappend clock_edits [format "%s (%.1f ps at a sink): %d sinks in %d groups, each behind a %s" \
    $net_name [dict get $slow_nets $net_name] [llength $sinks] $groups $::env(ECO_CLOCK_BUFFER)]
}

set edited_sinks [lsort -unique $edited_sinks]
if {[llength $edited_sinks]} {
  set_clock_uncertainty -hold $::env(ECO_CLOCK_HOLD_PS) [get_pins $edited_sinks]
}
puts "eco_clock.tcl: [llength $clock_edits] clock edits, [llength $edited_sinks] sinks on edited nets"
puts $report "\nclock edits (flow/top/eco_clock.tcl), slew limit $::env(ECO_CLOCK_SLEW_PS) ps, groups of at most $group_size"
foreach edit $clock_edits {
  puts $report "  $edit"
}
puts $report "sinks on edited clock nets, with $::env(ECO_CLOCK_HOLD_PS) ps of hold uncertainty: [llength $edited_sinks]"
