# Clock trunk of the top, built before the tree builder runs
#
# From the clk pin the trunk runs north in the centre channel to the middle
# of the spine. From there a balanced tree runs along the spine's centre
# line: two branches of equal length east and west to the middles of the two
# halves, and from each middle two of equal length to the taps, one above
# the middle of each slice column. Each tap drives the clock pins of its
# column's two slices through a buffer of its own, a register net that
# feeds the top's flip-flops nearest to that column, a gate net for the
# clock gates and the test clock mux there, and a net for the lockup latches
# that end the column's scan chains, so that clock_balance.tcl can delay the
# ungated registers, each gate's registers and the latches apart. The tree
# builder then builds only these nets and the gated nets behind them
# (CTS_ARGS is set here).

# The flow sources this file inside a procedure, so shared values are global.
set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]
set ::trunk_master [[ord::get_db] findMaster $::env(TOP_CLOCK_BUFFER)]
if {$::trunk_master eq "NULL"} {
  error "clock_trunk.tcl: no master $::env(TOP_CLOCK_BUFFER)"
}
set ::repeat_um 60.0

proc um {value} {
  return [expr {int(round($value * $::dbu))}]
}

proc trunk_buffer {name x y input} {
  set inst [odb::dbInst_create $::block $::trunk_master $name]
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block "${name}_out"]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch true
  return $output
}

# a straight run of buffers from one point to another, one every repeat_um
proc run {name input x0 y0 x1 y1} {

  set length [expr {hypot($x1 - $x0, $y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $::repeat_um)))}]
  set net $input
  for {set i 1} {$i <= $count} {incr i} {
    set x [expr {$x0 + ($x1 - $x0) * $i / $count}]
    set y [expr {$y0 + ($y1 - $y0) * $i / $count}]
    set net [trunk_buffer "${name}_$i" $x $y $net]
  }
  return $net
}

# slices by column, from the placement
set slices {}
foreach inst [$::block getInsts] {
  if {[[$inst getMaster] getName] eq "peu_slice" && [regexp {^u_slice(\d)$} [$inst getName] -> index]} {
    dict set slices $index $inst
  }
}
if {[dict size $slices] != 8} {
  error "clock_trunk.tcl: expected 8 slices, found [dict size $slices]"
}
proc box_um {inst} {
  set box [$inst getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $::dbu}}]
}
set taps {}
for {set column 0} {$column < 4} {incr column} {
  lassign [box_um [dict get $slices $column]] lx north_ly ux
  lassign [box_um [dict get $slices [expr {$column + 4}]]] - - - south_uy
  lappend taps [expr {($lx + $ux) / 2}]
}
set spine_y [expr {($north_ly + $south_uy) / 2}]
lassign [box_um [dict get $slices 5]] - - channel_lx
lassign [box_um [dict get $slices 6]] channel_ux
set channel_x [expr {($channel_lx + $channel_ux) / 2}]

# Clock gates are copied into each column of their registers and then into
# parts of at most TOP_GATE_SINKS registers, each copy beside its part. One
# gate's tree across the die (the operand distribution stages reach every
# slice) came out 430 ps later than its neighbours at FF, and a gate above
# 900 stream registers saw the clock 300 ps before them, too early for its
# enable, which comes from an input port.
proc column_at {x} {
  set nearest 0
  for {set column 1} {$column < 4} {incr column} {
    if {abs($x - [lindex $::taps $column]) < abs($x - [lindex $::taps $nearest])} {
      set nearest $column
    }
  }
  return $nearest
}
proc centre_um {inst} {
  set box [$inst getBBox]
  return [list [expr {double([$box xMin] + [$box xMax]) / 2 / $::dbu}] \
    [expr {double([$box yMin] + [$box yMax]) / 2 / $::dbu}]]
}

# halves along the longer side of the bounding box, until each part is small enough
proc parts {iterms limit} {
  if {[llength $iterms] <= $limit} {
    return [list $iterms]
  }
  set points [lmap iterm $iterms {list $iterm {*}[centre_um [$iterm getInst]]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lmap point [lsort -real -index $axis $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [parts [lrange $sorted 0 [expr {$half - 1}]] $limit] [parts [lrange $sorted $half end] $limit]]
}

set ::taps $taps

# The lockup latch at each chain's end launches scan_out on the falling edge.
# Clocked like the flop before it, deep in a gate's tree, its falling edge
# came 74 ps after the mean rising arrival of the port registers at SS, and
# its clock pin saw 114 ps of slew at TT (top-19). Each column's end
# latches get a clock net of their own from the tap, which
# clock_balance.tcl delays until their falling edge meets the target.
set end_latches {}
foreach inst [$::block getInsts] {
  if {[regexp {^scan_chain_\d+_lockup_end$} [$inst getName]]} {
    [$inst findITerm CLK] disconnect
    lappend end_latches $inst
  }
}

# Gates whose enable comes from an input port (TOP_DIRECT_GATES) drive their
# registers themselves, as the larger TOP_DIRECT_GATE_CELL in parts of at
# most TOP_DIRECT_GATE_SINKS, with no tree below them. With a tree of two
# levels below a gate copy, its clock came 88 ps before its registers', and
# the enable from m_axis_tready missed the gate's setup by 19.2 ps at SS
# (top-19). In a trial with only the stream output's gates direct, the
# stream input's skid gate (enable from s_axis_tvalid) was the next, at
# -36.5 ps after repair at global route.
proc is_direct {name} {
  foreach pattern $::env(TOP_DIRECT_GATES) {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}
set direct_master [[ord::get_db] findMaster $::env(TOP_DIRECT_GATE_CELL)]
if {$direct_master eq "NULL"} {
  error "clock_trunk.tcl: no master $::env(TOP_DIRECT_GATE_CELL)"
}
set ::direct_nets {}
set direct_gates 0

set gate_copies 0
foreach gate [$::block getInsts] {
  set master [$gate getMaster]
  if {![string match ICG* [$master getName]]} continue
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set limit $::env(TOP_GATE_SINKS)
  if {[is_direct [$gate getName]]} {
    set limit $::env(TOP_DIRECT_GATE_SINKS)
    set master $direct_master
    $gate swapMaster $master
    lappend ::direct_nets [$gated getName]
    incr direct_gates
  }
  set columns {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} continue
    dict lappend columns [column_at [lindex [centre_um [$iterm getInst]] 0]] $iterm
  }
  set all_parts {}
  dict for {column iterms} $columns {
    lappend all_parts {*}[parts $iterms $limit]
  }
  if {[llength $all_parts] < 2} continue
  set all_parts [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $all_parts]
  set index 0
  foreach iterms $all_parts {
    set xs [lmap iterm $iterms {lindex [centre_um [$iterm getInst]] 0}]
    set ys [lmap iterm $iterms {lindex [centre_um [$iterm getInst]] 1}]
    set x [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
    set y [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
    if {$index == 0} {
      $gate setLocation [um $x] [um $y]
      incr index
      continue
    }
    set copy [odb::dbInst_create $::block $master "[$gate getName]_copy_$index"]
    foreach pin {CLK ENA SE} {
      set net [[$gate findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$copy findITerm $pin] connect $net
      }
    }
    set net [odb::dbNet_create $::block "[$gated getName]_copy_$index"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    if {$master eq $direct_master} {
      lappend ::direct_nets [$net getName]
    }
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation [um $x] [um $y]
    $copy setPlacementStatus PLACED
    incr gate_copies
    incr index
  }
}
puts "clock_trunk.tcl: $gate_copies clock gate copies, by column and in parts of at most $::env(TOP_GATE_SINKS);\
  $direct_gates gates as $::env(TOP_DIRECT_GATE_CELL) on [llength $::direct_nets] nets without a tree"

# The scan_out buffers sit in the spine and drive the wire down to their
# pins under the south slices; the sign-off modes time them against the
# port budget at the core clock, which a BUFx2 misses there by up to 90 ps.
foreach inst [$::block getInsts] {
  if {[string match scan_chain_*_out_buffer [$inst getName]]} {
    $inst swapMaster [[ord::get_db] findMaster $::env(TOP_SCAN_OUT_BUFFER)]
  }
}

# the clock port's net and its sinks
set port [$::block findBTerm clk]
set root [$port getNet]
set sinks {}
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}
foreach iterm $sinks {
  $iterm disconnect
}

# trunk north in the centre channel, then the tree along the spine
set core [$::block getCoreArea]
set start_y [expr {double([$core yMin]) / $::dbu + 2.0}]
set centre [run clock_trunk $root $channel_x $start_y $channel_x $spine_y]
set west_x [expr {([lindex $taps 0] + [lindex $taps 1]) / 2}]
set east_x [expr {([lindex $taps 2] + [lindex $taps 3]) / 2}]
set halves [list \
  [run clock_west $centre $channel_x $spine_y $west_x $spine_y] $west_x \
  [run clock_east $centre $channel_x $spine_y $east_x $spine_y] $east_x]
set slice_nets {}
set register_nets {}
set gate_nets {}
set latch_nets {}
set latch_columns {}
foreach latch $end_latches {
  dict lappend latch_columns [column_at [lindex [centre_um $latch] 0]] $latch
}
for {set column 0} {$column < 4} {incr column} {
  lassign [lrange $halves [expr {2 * ($column / 2)}] [expr {2 * ($column / 2) + 1}]] half half_x
  set x [lindex $taps $column]
  set tap [run clock_tap_$column $half $half_x $spine_y $x $spine_y]
  lappend slice_nets [trunk_buffer clock_slices_$column $x $spine_y $tap]
  lappend register_nets [trunk_buffer clock_registers_$column $x $spine_y $tap]
  lappend gate_nets [trunk_buffer clock_gates_$column $x $spine_y $tap]
  if {[dict exists $latch_columns $column]} {
    set net [trunk_buffer clock_latches_$column $x $spine_y $tap]
    lappend latch_nets $net
    foreach latch [dict get $latch_columns $column] {
      [$latch findITerm CLK] connect $net
    }
  }
}

# each sink to its column: slice clock pins to the slice buffer, others to the register net
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[regexp {^scan_chain_\d+_lockup_end$} [$inst getName]]} continue
  if {[[$inst getMaster] getName] eq "peu_slice"} {
    regexp {^u_slice(\d)$} [$inst getName] -> index
    $iterm connect [lindex $slice_nets [expr {$index % 4}]]
    continue
  }
  set column [column_at [lindex [centre_um $inst] 0]]
  if {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
    $iterm connect [lindex $register_nets $column]
  } else {
    $iterm connect [lindex $gate_nets $column]
  }
}

# the nets that the tree builder builds: register nets and every clock net
# behind a gate or the test clock mux below them
set built {}
set pending [lmap net [concat $register_nets $gate_nets $latch_nets] {$net getName}]
while {[llength $pending]} {
  set name [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend built $name
  foreach iterm [[$::block findNet $name] getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} continue
    # The flow clones a clock inverter beside its registers before the tree
    # builder runs and renames its output net (the TDO flop's falling-edge
    # clock), so nets behind an inverter are left to that step.
    if {[string match INV* [$master getName]]} continue
    foreach output [$iterm getInst] {
      foreach out [$output getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [[$out getNet] getName] ni $built
            && [[$out getNet] getName] ni $::direct_nets} {
          lappend pending [[$out getNet] getName]
        }
      }
    }
  }
}
# The tree builder splits -clk_nets on spaces and takes each word as a net
# name, so the names go in without Tcl's list braces.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -clk_nets [join $built " "] \
  -buf_list $::env(CTS_BUF_LIST)]
puts "clock_trunk.tcl: taps at x [lmap x $taps {format %.1f $x}] um on y [format %.1f $spine_y] um,\
  [llength $sinks] sinks moved, [llength $end_latches] chain-end latches on [llength $latch_nets] nets of their own,\
  tree builder on [llength $built] nets"
