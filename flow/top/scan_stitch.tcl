# Top scan chains in placement order
#
# All 68 chains shift together, so each gets the common length L, the mean
# over all of them. The top's own chains 0 to 3 run from scan_in[c] to
# scan_out[c] through L top flops. Chain 4 + 8k + i enters slice k at
# scan_in and leaves it at scan_out[i], which ends on the slice's lockup
# latch, and then runs through a segment of top flops to the top's scan_out
# pin, so that the segment makes up the rest of L. Flops are split into four
# column groups from west to east, each holding one own chain and the
# segments of the two slices of that column. A group is read in a serpentine
# of rows from north to south and cut into the north slice's segments, the
# own chain and the south slice's segments. A lockup latch goes wherever a
# chain changes clock branch: the west or east side of the trunk, or the
# TAP's clock behind the test clock mux. Every chain also ends on a lockup
# latch where it leaves the block. The chain file lists the own chains under
# "chains" and the slices' segments under "segments", in the order of
# scan_out[4] to scan_out[67].

package require json
package require json::write

# The flow sources this file inside a procedure, so shared values are global.
set ::block [ord::get_db_block]
set db [ord::get_db]
set dbu [$::block getDbUnitsPerMicron]
set own_chains $::env(TOP_OWN_CHAINS)
set slice_chains $::env(TOP_SLICE_CHAINS)
set ::lockup_master [$db findMaster $::env(SCAN_LOCKUP_CELL)]
set ::buffer_master [$db findMaster $::env(SCAN_PORT_BUFFER)]
if {$::lockup_master eq "NULL" || $::buffer_master eq "NULL"} {
  error "scan_stitch.tcl: no lockup latch or buffer master"
}
set ::row_height [[[lindex [$::block getRows] 0] getSite] getHeight]

proc port_net {name} {
  set port [$::block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan_stitch.tcl: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $port connect $net
  }
  return $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "scan_stitch.tcl: net $name exists"
  }
  return $net
}

proc place_at {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# In the spine above a south pin: the nearest rows to most of them, from
# which the pin's wire runs straight south on M7.
proc place_above_pin {inst port} {
  set box [[$::block findBTerm $port] getBBox]
  set core [$::block getCoreArea]
  place_at $inst [$box xMin] [expr {([$core yMin] + [$core yMax]) / 2}]
}

# Remove what drives a port's net in the synthesized netlist (a tie cell and
# its port buffer), and every cell that then drives nothing.
proc release_net {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
      $iterm disconnect
    }
  }
  while {[llength $drivers]} {
    set inst [lindex $drivers 0]
    set drivers [lrange $drivers 1 end]
    set used 0
    foreach iterm [$inst getITerms] {
      set out [$iterm getNet]
      if {$out eq "NULL" || ![$iterm isOutputSignal]} continue
      if {[llength [$out getITerms]] > 1 || [llength [$out getBTerms]]} { set used 1 }
    }
    if {$used} continue
    foreach iterm [$inst getITerms] {
      set in [$iterm getNet]
      if {$in eq "NULL" || [$iterm isOutputSignal] || [$in isSpecial]} continue
      $iterm disconnect
      foreach other [$in getITerms] {
        if {[$other isOutputSignal]} { lappend drivers [$other getInst] }
      }
    }
    odb::dbInst_destroy $inst
  }
}

# the net that an output pin drives, made if it is open
proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net $name]
    $iterm connect $net
  }
  return $net
}

# a port buffer after an own chain's scan_in
proc input_net {port name} {
  set buffer [odb::dbInst_create $::block $::buffer_master "${name}_in_buffer"]
  [$buffer findITerm A] connect [port_net $port]
  set net [new_net "${name}_in"]
  [$buffer findITerm Y] connect $net
  place_above_pin $buffer $port
  return $net
}

# clock branch of a flop: the TAP's clock, or a side of the trunk
set clk_pin [$::block findBTerm clk]
set ::clock_x [expr {([[$clk_pin getBBox] xMin] + [[$clk_pin getBBox] xMax]) / 2}]
proc branch {inst} {
  global clock_x
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} break
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    if {[string match *tap_clock_mux* [$driver getName]]} {
      return tap
    }
    # through buffers, inverters and clock gates towards the root
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2 < $clock_x ? "west" : "east"}]
}

# scan flops with SI still open, each as {x row instance}
set flops {}
foreach inst [$::block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SI] getNet] ne "NULL"} continue
  set box [$inst getBBox]
  lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMin] / $::row_height}] $inst]
}
set count [llength $flops]

# chain lengths: the slices' chains from their own scan chain file
set slice_file [open $::env(TOP_SLICE_CHAINS_FILE)]
set slice_description [json::json2dict [read $slice_file]]
close $slice_file
set slice_lengths {}
foreach chain [dict get $slice_description chains] {
  lappend slice_lengths [dict get $chain length]
}
if {[llength $slice_lengths] != $slice_chains} {
  error "scan_stitch.tcl: the slice has [llength $slice_lengths] chains, not $slice_chains"
}
set slices 8
set total [expr {$slices * [tcl::mathop::+ {*}$slice_lengths] + $count}]
set chains [expr {$own_chains + $slices * $slice_chains}]
set mean [expr {double($total) / $chains}]
set own_length [expr {int(round($mean))}]
set segments {}
foreach length $slice_lengths {
  lappend segments [expr {int(round($mean)) - $length}]
}
set segment_sum [expr {$slices * [tcl::mathop::+ {*}$segments]}]
set own_total [expr {$count - $segment_sum}]
if {[tcl::mathfunc::min {*}$segments] < 0 || $own_total < $own_chains} {
  error "scan_stitch.tcl: $count top flops can't bring slice chains of $slice_lengths to a common length"
}
puts [format "scan_stitch.tcl: %d top flops, slice chains %s, mean of %d chains %.1f" $count $slice_lengths $chains $mean]

# column groups of equal share from west to east
set flops [lsort -integer -index 0 $flops]
set own_lengths {}
for {set c 0} {$c < $own_chains} {incr c} {
  lappend own_lengths [expr {$own_total / $own_chains + ($c < $own_total % $own_chains ? 1 : 0)}]
}

# rows from north to south in a serpentine
proc serpentine {flops} {
  set rows [lsort -integer -index 1 -decreasing [lsort -integer -index 0 $flops]]
  set order {}
  set line {}
  set current ""
  set flip 0
  foreach flop $rows {
    if {[lindex $flop 1] ne $current && [llength $line]} {
      lappend order {*}[expr {$flip ? [lreverse $line] : $line}]
      set line {}
      set flip [expr {!$flip}]
    }
    set current [lindex $flop 1]
    lappend line [lindex $flop 2]
  }
  lappend order {*}[expr {$flip ? [lreverse $line] : $line}]
  return $order
}

# Keep a synchroniser's first stage right before its second, so that it
# feeds that flop alone and no chain ends on it.
proc keep_synchronisers {order} {
  set position {}
  foreach inst $order {
    dict set position [$inst getName] $inst
  }
  set seconds {}
  foreach inst $order {
    if {[regexp {^(.*sync\.)meta(.*)$} [$inst getName] -> head tail]} {
      set second "${head}q$tail"
      if {![dict exists $position $second]} {
        error "scan_stitch.tcl: no second stage $second for [$inst getName]"
      }
      dict set seconds $second [$inst getName]
    }
  }
  set result {}
  foreach inst $order {
    set name [$inst getName]
    if {[dict exists $seconds $name]} continue
    lappend result $inst
    if {[regexp {^(.*sync\.)meta(.*)$} $name -> head tail]} {
      lappend result [dict get $position "${head}q$tail"]
    }
  }
  return $result
}

# The next piece of the order, one longer when it would end on a
# synchroniser's first stage.
proc take {length} {
  set end [expr {min($::cut + $length, [llength $::order]) - 1}]
  if {[regexp {sync\.meta} [[lindex $::order $end] getName]]} {
    incr end
  }
  set piece [lrange $::order $::cut $end]
  set ::cut [expr {$end + 1}]
  return $piece
}

# A negative-level latch clocked like the flop before it, so that its output
# changes half a cycle after that flop's
proc lockup {name data clock_of near} {
  set latch [odb::dbInst_create $::block $::lockup_master $name]
  [$latch findITerm D] connect $data
  [$latch findITerm CLK] connect [[$clock_of findITerm CLK] getNet]
  set out [new_net "${name}_out"]
  [$latch findITerm Q] connect $out
  place_at $latch {*}[$near getLocation]
  return $out
}

# Stitch one chain from a net through flops to a port, with a lockup latch at
# each change of clock branch and one at the end, where the chain leaves the
# block; returns the latches, the last one first.
proc stitch {name from_net order out_port} {
  set previous $from_net
  set previous_branch ""
  set previous_inst ""
  set lockups {}
  foreach inst $order {
    set this_branch [branch $inst]
    # A synchroniser's second stage takes its first stage's branch, so that
    # no lockup latch comes between them.
    if {$previous_inst ne "" && [regexp {sync\.meta} [$previous_inst getName]]} {
      set this_branch $previous_branch
    }
    if {$previous_branch ne "" && $this_branch ne $previous_branch} {
      set latch "${name}_lockup_[llength $lockups]"
      set previous [lockup $latch $previous $previous_inst $previous_inst]
      lappend lockups $latch
    }
    [$inst findITerm SI] connect $previous
    set previous [output_net [$inst findITerm QN] "[$inst getName]_scan"]
    set previous_branch $this_branch
    set previous_inst $inst
  }
  if {$previous_inst eq ""} {
    error "scan_stitch.tcl: $name has no top flop to end on"
  }
  set previous [lockup "${name}_lockup_end" $previous $previous_inst $previous_inst]
  place_above_pin [$::block findInst "${name}_lockup_end"] $out_port

  set out_net [port_net $out_port]
  release_net $out_net
  set buffer [odb::dbInst_create $::block $::buffer_master "${name}_out_buffer"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  place_above_pin $buffer $out_port
  return [concat "${name}_lockup_end" $lockups]
}

proc names {insts} {
  return [lmap inst $insts {json::write string [$inst getName]}]
}

set own_descriptions {}
set segment_descriptions {}
set lengths {}

# one order over all column groups from west to east
set order {}
set first 0
for {set c 0} {$c < $own_chains} {incr c} {
  set group_size [expr {[lindex $own_lengths $c] + 2 * [tcl::mathop::+ {*}$segments]}]
  # west side, the TAP's clock, then east side, so a group changes branch at most twice
  set group [lrange $flops $first [expr {$first + $group_size - 1}]]
  foreach side {west tap east} {
    set part [lmap flop $group {expr {[branch [lindex $flop 2]] eq $side ? $flop : [continue]}}]
    lappend order {*}[serpentine $part]
  }
  incr first $group_size
}
set ::order [keep_synchronisers $order]
set ::cut 0

# in each group the north slice's segments, the own chain, the south slice's segments
for {set c 0} {$c < $own_chains} {incr c} {
  foreach slice [list $c [expr {$c + $own_chains}]] part {north south} {
    if {$part eq "south"} {
      set own [take [lindex $own_lengths $c]]
      set length [llength $own]
      set in_net [input_net "scan_in\[$c\]" "scan_chain_$c"]
      set lockups [stitch "scan_chain_$c" $in_net $own "scan_out\[$c\]"]
      lappend lengths $length
      lappend own_descriptions [json::write object \
        name [json::write string "chain$c"] \
        scan_in [json::write string "scan_in\[$c\]"] \
        scan_out [json::write string "scan_out\[$c\]"] \
        length $length \
        lockup [json::write string [lindex $lockups 0]] \
        branch_lockups [json::write array {*}[lmap l [lrange $lockups 1 end] {json::write string $l}]] \
        flops [json::write array {*}[names $own]]]
    }
    set inst [$::block findInst "u_slice$slice"]
    for {set i 0} {$i < $slice_chains} {incr i} {
      set chain [expr {$own_chains + $slice * $slice_chains + $i}]
      set length [lindex $segments $i]
      if {$c == $own_chains - 1 && $part eq "south" && $i == $slice_chains - 1} {
        # the last segment takes what the others left
        set length [expr {[llength $::order] - $::cut}]
      }
      set segment [take $length]
      set from [output_net [$inst findITerm "scan_out\[$i\]"] "u_slice${slice}_scan_out_$i"]
      set lockups [stitch "scan_chain_$chain" $from $segment "scan_out\[$chain\]"]
      set total_length [expr {[lindex $slice_lengths $i] + [llength $segment]}]
      lappend lengths $total_length
      dict set segment_descriptions [expr {$slice * $slice_chains + $i}] [json::write object \
        name [json::write string "chain$chain"] \
        scan_in [json::write string "scan_in\[$chain\]"] \
        scan_out [json::write string "scan_out\[$chain\]"] \
        length $total_length \
        slice [json::write object instance [json::write string "u_slice$slice"] \
          chain $i length [lindex $slice_lengths $i]] \
        lockup [json::write string [lindex $lockups 0]] \
        branch_lockups [json::write array {*}[lmap l [lrange $lockups 1 end] {json::write string $l}]] \
        flops [json::write array {*}[names $segment]]]
    }
  }
}
if {$::cut != [llength $::order]} {
  error "scan_stitch.tcl: [llength $::order] flops and $::cut were stitched"
}

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {100.0 * ($longest - $mean) / $mean}]
puts [format "scan_stitch.tcl: %d chains of %d to %d flops, longest %.2f%% over the mean" \
  [llength $lengths] $shortest $longest $spread]

set file [open $::env(SCAN_CHAIN_FILE) w]
puts $file [json::write object \
  design [json::write string [$::block getName]] \
  scan_enable [json::write string scan_en] \
  shift_value 1 \
  mean [format %.2f $mean] \
  chains [json::write array {*}$own_descriptions] \
  segments [json::write array {*}[lmap index [lsort -integer [dict keys $segment_descriptions]] \
    {dict get $segment_descriptions $index}]]]
close $file
puts "scan_stitch.tcl: chains written to $::env(SCAN_CHAIN_FILE)"
