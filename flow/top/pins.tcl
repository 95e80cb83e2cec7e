# Top pins: operands on the west edge, results on the east edge below the
# keep-out, and the command link, completion return, TAP, scan, clock and
# reset on the south edge. South pins stand only in the mouths of the west
# strip, the channels and the east column. Under a south slice M2 to M6 are
# blocked, so a pin there had no way sideways to its buffer (top-12: global
# route overflowed M6 in 228 cells next to those pins).

# The flow sources this file inside a procedure, so shared values are global.
set ::block [ord::get_db_block]
set ::tech [ord::get_db_tech]
set ::dbu [$::block getDbUnitsPerMicron]
set die [$::block getDieArea]
set core [$::block getCoreArea]
set ::die_ux [expr {double([$die xMax]) / $::dbu}]
set ::die_uy [expr {double([$die yMax]) / $::dbu}]
set core_lx [expr {double([$core xMin]) / $::dbu}]
set ::pin_depth 0.2
set edge_margin 2.0

proc bits {name width {from 0}} {
  set names {}
  for {set i $from} {$i < $from + $width} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

# track positions of a layer across an edge, in um
proc tracks {layer_name axis low high} {
  global block tech dbu
  set grid [$block findTrackGrid [$tech findLayer $layer_name]]
  if {$axis eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set first [expr {int(ceil(($low * $dbu - $origin) / double($step)))}]
  set last [expr {int(floor(($high * $dbu - $origin) / double($step)))}]
  set positions {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend positions [expr {double($origin + $i * $step) / $dbu}]
  }
  return $positions
}

# x ranges taken by supply wires of a layer that reach down to a height, widened by a clearance
proc supply_ranges {layer_name height clearance} {
  global block dbu
  set ranges {}
  set level [expr {int(round($height * $dbu))}]
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
        if {[$box yMin] > $level || [$box yMax] < $level} continue
        lappend ranges [list [expr {double([$box xMin]) / $dbu - $clearance}] [expr {double([$box xMax]) / $dbu + $clearance}]]
      }
    }
  }
  return $ranges
}

proc free {position ranges} {
  foreach range $ranges {
    if {$position >= [lindex $range 0] && $position <= [lindex $range 1]} {
      return 0
    }
  }
  return 1
}

# spread pins evenly over the free tracks of a span on one or more layers,
# first pin at the low end
proc spread {pins layers edge low high {blocked {}}} {
  global die_ux die_uy pin_depth
  set axis [expr {$edge in {west east} ? "y" : "x"}]
  set candidates {}
  foreach layer_name $layers {
    set layer_blocked [expr {[dict exists $blocked $layer_name] ? [dict get $blocked $layer_name] : {}}]
    foreach position [tracks $layer_name $axis $low $high] {
      if {[free $position $layer_blocked]} {
        lappend candidates [list $position $layer_name]
      }
    }
  }
  set candidates [lsort -real -index 0 $candidates]
  set count [llength $pins]
  if {$count > [llength $candidates]} {
    error "pins.tcl: [llength $candidates] free tracks on $layers for $count pins on the $edge edge from $low to $high"
  }
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $candidates [expr {int(($i + 0.5) * [llength $candidates] / $count)}]] position layer_name
    set grid [tech_width $layer_name]
    # the location is the pin's centre, half its depth inside the die
    set inset [expr {$pin_depth / 2.0}]
    switch $edge {
      west  { set location [list $inset $position]; set size [list $pin_depth $grid] }
      east  { set location [list [expr {$::die_ux - $inset}] $position]; set size [list $pin_depth $grid] }
      south { set location [list $position $inset]; set size [list $grid $pin_depth] }
    }
    place_pin -pin_name [lindex $pins $i] -layer $layer_name -location $location -pin_size $size
  }
}

proc tech_width {layer_name} {
  global tech dbu
  return [expr {double([[$tech findLayer $layer_name] getWidth]) / $dbu}]
}

# operand stream, west edge: data bits from the north, the control pins level with the spine
set operand [concat [bits s_axis_tdata 224] [bits s_axis_tuser 8] s_axis_tlast s_axis_tvalid s_axis_tready \
  [bits s_axis_tdata 224 224]]
spread [lreverse $operand] M4 west $edge_margin [expr {$::die_uy - $edge_margin}]

# result stream, east edge below the keep-out
set keepout_ly [expr {$::die_uy - $::env(TOP_KEEPOUT)}]
set result [concat [bits m_axis_tdata 224] [bits m_axis_tuser 8] m_axis_tlast m_axis_tvalid m_axis_tready \
  [bits m_axis_tdata 224 224]]
spread [lreverse $result] M4 east $edge_margin [expr {$keepout_ly - $edge_margin}]

# south edge: mouths of the west strip, the three channels and the east column
set slice_boxes {}
foreach index {4 5 6 7} {
  set box [[$::block findInst u_slice$index] getBBox]
  lappend slice_boxes [list [expr {double([$box xMin]) / $::dbu}] [expr {double([$box xMax]) / $::dbu}]]
}
set mouths [list [list $core_lx [lindex $slice_boxes 0 0]]]
for {set column 0} {$column < 3} {incr column} {
  lappend mouths [list [lindex $slice_boxes $column 1] [lindex $slice_boxes [expr {$column + 1}] 0]]
}
lappend mouths [list [lindex $slice_boxes 3 1] [expr {$::die_ux - $edge_margin}]]
set mouth_margin 1.0
set supply_height [expr {double([$core yMin]) / $::dbu + 1.0}]
set blocked {}
foreach layer_name {M5 M7} {
  dict set blocked $layer_name [supply_ranges $layer_name $supply_height [expr {[tech_width $layer_name] + 0.032}]]
}

# A column's scan ports enter at the mouth west of it, column 3's at the
# east column, so that each mouth but the centre one carries one column.
for {set column 0} {$column < 4} {incr column} {
  set north_first [expr {4 + 8 * $column}]
  set south_first [expr {36 + 8 * $column}]
  set scan [concat scan_in\[$column\] scan_out\[$column\] \
    [bits scan_in 8 $north_first] [bits scan_out 8 $north_first] \
    [bits scan_in 8 $south_first] [bits scan_out 8 $south_first]]
  set mouth [lindex $mouths [expr {$column < 2 ? $column : $column + 1}]]
  spread $scan M7 south [expr {[lindex $mouth 0] + $mouth_margin}] [expr {[lindex $mouth 1] - $mouth_margin}] $blocked
}

# The centre channel takes clock and reset in its middle, with the command
# link to the west of them and the TAP and completion return to the east,
# below the middle of the spine where the scheduler sits. Its 95 pins use
# M5 and M7 alike.
lassign [lindex $mouths 2] centre_low centre_high
set centre [expr {($centre_low + $centre_high) / 2.0}]
spread {rst_n clk} M7 south [expr {$centre - 0.3}] [expr {$centre + 0.3}] $blocked
set command [concat cmd_valid cmd_ready [bits cmd_data 64]]
set tap_completion [concat tck tms tdi tdo trst_n scan_en test_mode cpl_valid cpl_ready [bits cpl_data 16]]
spread $command {M5 M7} south [expr {$centre_low + $mouth_margin}] [expr {$centre - 0.5}] $blocked
spread $tap_completion {M5 M7} south [expr {$centre + 0.5}] [expr {$centre_high - $mouth_margin}] $blocked

set unplaced {}
foreach port [$::block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  set status [[lindex [$port getBPins] 0] getPlacementStatus]
  if {$status ni {PLACED FIRM FIXED LOCKED COVER}} {
    lappend unplaced [$port getName]
  }
}
if {[llength $unplaced]} {
  error "pins.tcl: [llength $unplaced] pins left unplaced: [lrange $unplaced 0 9]"
}
puts "pins.tcl: [llength [$::block getBTerms]] pins placed"
