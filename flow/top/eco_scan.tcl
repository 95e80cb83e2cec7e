# Edits of the top's fourth ECO round (top-eco4), on the third round's
# routed result (top-23e), sourced by flow/common/eco.tcl (ECO_EDIT_TCL)
# inside the incremental global route and before repair.
#
# The TAP's flip-flops and the reset synchronisers are DFFASRHQNx1, since
# ASAP7 has no scan flop with an asynchronous reset. The RTL gives each one
# a scan mux (peu_scan_async_flop) with its scan input tied to 0, so
# synthesis left D = d & !scan_en, and the stitch, which takes only SDFH
# cells, left all of them off the chains. This round puts them on: an
# AO21 in front of each D gives D = (scan_en & SI) | D_old, which is the
# scan mux because D_old is 0 while scan_en is 1. The flops go on in runs
# of neighbours, each run cut into the chain link (flop A to flop B) that
# costs the least wire and whose chain stays within the balance target.
# A negative-level lockup latch goes at each end of a run, clocked like
# the flop before it: the TAP's flops sit behind the test clock mux, and
# the synchronisers on leaves of their own.
#
# The TAP's TDO flop and BIST_CONTROL's two flops (once the functional
# ECO, flow/top/eco_mend.tcl, has moved them) take the falling edge of the
# TAP's clock, as IEEE 1149.1 asks, so each adds half a cycle, not a whole
# one, between its neighbours. None of them starts or ends a run, where a
# lockup latch would open on the edge that it launches on, and no two of
# them stand side by side. The chain file lists them under "falling_edge",
# so that a chain of N flops with k such flops delivers after N - k cycles.
#
# The chain file that the round copied from its source is written again
# with the new order. What was done goes to eco.rpt ($report).

package require json
package require json::write

set ::eco_scan_block [ord::get_db_block]
set eco_scan_db [ord::get_db]
set ::eco_scan_mux [$eco_scan_db findMaster AO21x1_ASAP7_75t_L]
set ::eco_scan_latch [$eco_scan_db findMaster $::env(SCAN_LOCKUP_CELL)]
if {$::eco_scan_mux eq "NULL" || $::eco_scan_latch eq "NULL"} {
  error "eco_scan.tcl: no AO21x1 or lockup latch master"
}
set eco_scan_run_most 7
set eco_scan_run_gap [expr {15 * [$::eco_scan_block getDbUnitsPerMicron]}]

proc eco_scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_scan_distance {first second} {
  lassign [eco_scan_centre $first] x1 y1
  lassign [eco_scan_centre $second] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc eco_scan_net {name} {
  set net [odb::dbNet_create $::eco_scan_block $name]
  if {$net eq "NULL"} {
    error "eco_scan.tcl: net $name exists"
  }
  return $net
}

proc eco_scan_place {inst near} {
  $inst setLocation {*}[$near getLocation]
  $inst setPlacementStatus PLACED
}

# flops without scan
set eco_scan_flops {}
foreach inst [$::eco_scan_block getInsts] {
  if {[string match DFFASRHQN* [[$inst getMaster] getName]]} {
    lappend eco_scan_flops $inst
  }
}
if {[llength $eco_scan_flops] != $::env(ECO_SCAN_FLOPS)} {
  error "eco_scan.tcl: [llength $eco_scan_flops] flops without scan, ECO_SCAN_FLOPS says $::env(ECO_SCAN_FLOPS)"
}

# chains as the source left them
set eco_scan_file [open $::env(RESULTS_DIR)/scan_chains.json]
set eco_scan_chains [json::json2dict [read $eco_scan_file]]
close $eco_scan_file
set eco_scan_lists {}
foreach key {chains segments} {
  foreach chain [dict get $eco_scan_chains $key] {
    lappend eco_scan_lists $chain
  }
}
# No chain grows past the longest one, so the shift takes as many cycles as
# before.
set eco_scan_total [llength $eco_scan_flops]
set eco_scan_longest 0
foreach chain $eco_scan_lists {
  incr eco_scan_total [dict get $chain length]
  set eco_scan_longest [expr {max($eco_scan_longest, [dict get $chain length])}]
}
set eco_scan_mean [expr {double($eco_scan_total) / [llength $eco_scan_lists]}]

# links between two top flops, each {chain index, position of A}
set eco_scan_links {}
set eco_scan_room {}
set index 0
foreach chain $eco_scan_lists {
  lappend eco_scan_room [expr {$eco_scan_longest - [dict get $chain length]}]
  set names [dict get $chain flops]
  for {set position 0} {$position < [llength $names] - 1} {incr position} {
    set from [$::eco_scan_block findInst [lindex $names $position]]
    set to [$::eco_scan_block findInst [lindex $names $position+1]]
    if {$from eq "NULL" || $to eq "NULL"} {
      error "eco_scan.tcl: [dict get $chain name] names a flop that the layout does not hold"
    }
    set net [[$from findITerm QN] getNet]
    if {$net eq "NULL" || [[$to findITerm SI] getNet] ne $net} continue
    if {[$from isDoNotTouch] || [$to isDoNotTouch] || [$net isDoNotTouch]} continue
    # a synchroniser's first stage keeps its second stage as its only scan load
    if {[regexp {sync\.meta} [$from getName]]} continue
    lappend eco_scan_links [list $index $position $from $to]
  }
  incr index
}

# Runs: neighbours on one clock net's tree, west to east, synchroniser
# stages in order (first, second).
proc eco_scan_tree {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 12} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return core
    }
    if {[string match *tap_clock_mux* [$driver getName]]} {
      return tap
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return core
    }
    set net [$input getNet]
  }
  return core
}

# clock inversions between the test clock mux or the clock port and the flop
proc eco_scan_falling {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inversions 0
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [string match *tap_clock_mux* [$driver getName]]} break
    if {[string match INV* [[$driver getMaster] getName]]} {
      incr inversions
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
  }
  return [expr {$inversions % 2}]
}

set eco_scan_sorted [lsort -command {apply {{a b} {
  lassign [eco_scan_centre $a] xa
  lassign [eco_scan_centre $b] xb
  if {$xa != $xb} { return [expr {$xa < $xb ? -1 : 1}] }
  return [string compare [$a getName] [$b getName]]
}}} $eco_scan_flops]
set eco_scan_runs {}
foreach tree {core tap} {
  set run {}
  foreach inst $eco_scan_sorted {
    if {[eco_scan_tree $inst] ne $tree} continue
    if {[llength $run]} {
      lassign [eco_scan_centre [lindex $run end]] last_x
      lassign [eco_scan_centre $inst] x
      if {$x - $last_x > $eco_scan_run_gap || [llength $run] == $eco_scan_run_most} {
        lappend eco_scan_runs $run
        set run {}
      }
    }
    lappend run $inst
  }
  if {[llength $run]} {
    lappend eco_scan_runs $run
  }
}
set eco_scan_ordered {}
foreach run $eco_scan_runs {
  set first [lsearch -all -inline -regexp [lmap inst $run {$inst getName}] {\.u_first\.}]
  set second [lsearch -all -inline -regexp [lmap inst $run {$inst getName}] {\.u_second\.}]
  if {[llength $first] != [llength $second]} {
    error "eco_scan.tcl: a run splits a synchroniser: [lmap inst $run {$inst getName}]"
  }
  set names [lsort -dictionary [concat $first $second]]
  if {[llength $names]} {
    set run [lmap name [lsort -command {apply {{a b} {
      regsub {\.u_(first|second)\..*} $a {} stem_a
      regsub {\.u_(first|second)\..*} $b {} stem_b
      if {$stem_a ne $stem_b} { return [string compare $stem_a $stem_b] }
      return [expr {[string match *u_first* $a] ? -1 : 1}]
    }}} $names] {$::eco_scan_block findInst $name}]
  }
  # Falling-edge flops go second, fourth and so on, each between two
  # rising-edge ones: two of them side by side would shift as one pair
  # and save one cycle, not two, against the chain file's count.
  set falling {}
  set rising {}
  foreach inst $run {
    if {[eco_scan_falling $inst]} {
      lappend falling $inst
    } else {
      lappend rising $inst
    }
  }
  if {[llength $falling] && [llength $rising] < [llength $falling] + 1} {
    error "eco_scan.tcl: [llength $falling] flops on the falling edge in a run of [llength $run]:\
      [lmap inst $run {$inst getName}]"
  }
  set run {}
  foreach inst $rising {
    lappend run $inst
    if {[llength $falling]} {
      set falling [lassign $falling next]
      lappend run $next
    }
  }
  lappend eco_scan_ordered $run
}

# scan enable: the net at the nearest scan flop's SE pin
set ::eco_scan_enables {}
foreach inst [$::eco_scan_block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend ::eco_scan_enables $inst
  }
}
proc eco_scan_enable_net {inst} {
  set best ""
  foreach flop $::eco_scan_enables {
    set distance [eco_scan_distance $inst $flop]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set near $flop
    }
  }
  return [[$near findITerm SE] getNet]
}

# a latch clocked like the flop before it, returns its output net
proc eco_scan_lockup {name data clock_of} {
  set latch [odb::dbInst_create $::eco_scan_block $::eco_scan_latch $name]
  [$latch findITerm D] connect $data
  [$latch findITerm CLK] connect [[$clock_of findITerm CLK] getNet]
  set out [eco_scan_net "${name}_out"]
  [$latch findITerm Q] connect $out
  eco_scan_place $latch $clock_of
  return $out
}

puts $report "\nscan for the flops without a scan cell (AO21 scan mux, runs cut into chain links,\
  lockup latches at both ends; no chain past $eco_scan_longest, mean [format %.2f $eco_scan_mean]):"
set eco_scan_count 0
set eco_scan_latches 0
set ::eco_scan_added [dict create]
foreach run $eco_scan_ordered {
  set first [lindex $run 0]
  set last [lindex $run end]

  # cheapest link with room, each link taken once
  set best ""
  foreach link $eco_scan_links {
    lassign $link index position from to
    if {[lindex $eco_scan_room $index] < [llength $run]} continue
    set cost [expr {[eco_scan_distance $from $first] + [eco_scan_distance $last $to] - [eco_scan_distance $from $to]}]
    if {$best eq "" || $cost < $best} {
      set best $cost
      set chosen $link
    }
  }
  if {$best eq ""} {
    error "eco_scan.tcl: no chain link with room for a run of [llength $run]"
  }
  set eco_scan_links [lsearch -all -inline -exact -not $eco_scan_links $chosen]
  lassign $chosen index position from to
  lset eco_scan_room $index [expr {[lindex $eco_scan_room $index] - [llength $run]}]

  # A, entry latch, the run, exit latch, B
  set name "eco_scan_lockup_$eco_scan_latches"
  [$to findITerm SI] disconnect
  set previous [eco_scan_lockup $name [[$from findITerm QN] getNet] $from]
  set latches [list $name]
  incr eco_scan_latches
  set previous_inst $from
  foreach inst $run {
    set mux [odb::dbInst_create $::eco_scan_block $::eco_scan_mux "eco_scan_mux_$eco_scan_count"]
    set data [[$inst findITerm D] getNet]
    [$inst findITerm D] disconnect
    [$mux findITerm B] connect $data
    [$mux findITerm A1] connect [eco_scan_enable_net $inst]
    [$mux findITerm A2] connect $previous
    set out [eco_scan_net "eco_scan_mux_${eco_scan_count}_out"]
    [$mux findITerm Y] connect $out
    [$inst findITerm D] connect $out
    eco_scan_place $mux $inst
    incr eco_scan_count
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [eco_scan_net "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }
  set name "eco_scan_lockup_$eco_scan_latches"
  [$to findITerm SI] connect [eco_scan_lockup $name $previous $last]
  lappend latches $name
  incr eco_scan_latches

  set falling {}
  foreach inst $run {
    if {[eco_scan_falling $inst]} {
      lappend falling [$inst getName]
    }
  }
  dict lappend ::eco_scan_added $index [list $position [lmap inst $run {$inst getName}] $latches $falling]
  set chain_name [dict get [lindex $eco_scan_lists $index] name]
  puts $report [format "  %s after %s: %d flops (%s .. %s), link cost %.1f um%s" $chain_name [$from getName] \
    [llength $run] [$first getName] [$last getName] [expr {$best / double([$::eco_scan_block getDbUnitsPerMicron])}] \
    [expr {[llength $falling] ? ", on the falling edge: $falling" : ""}]]
}
if {$eco_scan_count != [llength $eco_scan_flops]} {
  error "eco_scan.tcl: $eco_scan_count of [llength $eco_scan_flops] flops stitched"
}
puts $report "scan muxes: $eco_scan_count, lockup latches: $eco_scan_latches"

# the chain file again, the runs in place
proc eco_scan_describe {chain index} {
  set names [dict get $chain flops]
  set lockups [dict get $chain branch_lockups]
  set falling {}
  if {[dict exists $chain falling_edge]} {
    set falling [dict get $chain falling_edge]
  }
  if {[dict exists $::eco_scan_added $index]} {
    foreach insertion [lsort -integer -decreasing -index 0 [dict get $::eco_scan_added $index]] {
      lassign $insertion position run latches run_falling
      set names [linsert $names [expr {$position + 1}] {*}$run]
      lappend lockups {*}$latches
      lappend falling {*}$run_falling
    }
  }
  set fields [list name [json::write string [dict get $chain name]] \
    scan_in [json::write string [dict get $chain scan_in]] \
    scan_out [json::write string [dict get $chain scan_out]] \
    length [expr {[dict get $chain length] + [llength $names] - [llength [dict get $chain flops]]}]]
  if {[dict exists $chain slice]} {
    set slice [dict get $chain slice]
    lappend fields slice [json::write object instance [json::write string [dict get $slice instance]] \
      chain [dict get $slice chain] length [dict get $slice length]]
  }
  lappend fields lockup [json::write string [dict get $chain lockup]] \
    branch_lockups [json::write array {*}[lmap name $lockups {json::write string $name}]]
  if {[llength $falling]} {
    lappend fields falling_edge [json::write array {*}[lmap name $falling {json::write string $name}]]
  }
  lappend fields flops [json::write array {*}[lmap name $names {json::write string $name}]]
  return [json::write object {*}$fields]
}
set index 0
set own {}
foreach chain [dict get $eco_scan_chains chains] {
  lappend own [eco_scan_describe $chain $index]
  incr index
}
set segments {}
foreach chain [dict get $eco_scan_chains segments] {
  lappend segments [eco_scan_describe $chain $index]
  incr index
}
set eco_scan_file [open $::env(RESULTS_DIR)/scan_chains.json w]
puts $eco_scan_file [json::write object \
  design [json::write string [dict get $eco_scan_chains design]] \
  scan_enable [json::write string [dict get $eco_scan_chains scan_enable]] \
  shift_value [dict get $eco_scan_chains shift_value] \
  mean [format %.2f $eco_scan_mean] \
  chains [json::write array {*}$own] \
  segments [json::write array {*}$segments]]
close $eco_scan_file

source [file join [file dirname [info script]] eco_keep_scan_out.tcl]

# The mux slows the TAP flops' own D paths. In the flow's superset mode
# (test_mode free, so clk reaches the TAP through the test clock mux) four
# of them came out 4 to 6 ps short of setup at SS on top-23e. They are
# mended by sizing alone and with no margin: the round's own setup repair
# removed buffers inside the incremental route and stopped on GRT-0703.
log_cmd repair_timing -setup -setup_margin 0 -sequence sizeup,swap -skip_buffer_removal -skip_gate_cloning -verbose
