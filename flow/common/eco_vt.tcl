# Threshold-voltage swaps of an ECO round, sourced by flow/common/eco.tcl
#
# An ASAP7 cell comes in three flavours (L, R and SL: LVT, RVT, SLVT) with
# one layout outline: the same size and the same pin and obstruction shapes,
# only the implant differs. A swap between flavours is then a change of
# master that moves no pin, so the cell's nets keep their wires. eco.tcl
# counts a master change as a swap only where eco_vt_same_footprint holds,
# locks such cells in place while it legalises, and destroys none of their
# wires; any other master change is a resize, whose nets are routed again.
# The other flavours' LEFs are read into the round's database from
# ECO_VT_LEFS, and their Liberty from the level's corner lists.

# a shape's layer for the comparison: routing and cut layers by name; the
# flavours' implant layers (LVTN, SLVTP and so on) are what differs, and
# are left out
proc eco_vt_layer {box} {
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} {
    return "-"
  }
  if {[$layer getType] ni {ROUTING CUT}} {
    return ""
  }
  return [$layer getName]
}

# every pin and obstruction shape of a master on routing and cut layers, sorted
proc eco_vt_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [eco_vt_layer $box]
        if {$layer eq ""} continue
        lappend shapes [list [$mterm getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [eco_vt_layer $box]
    if {$layer eq ""} continue
    lappend shapes [list OBS $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $shapes]
}

# true if two masters, by name, have the same outline and shapes
proc eco_vt_same_footprint {from_name to_name} {
  set db [ord::get_db]
  set from [$db findMaster $from_name]
  set to [$db findMaster $to_name]
  if {$from eq "NULL" || $to eq "NULL"} {
    return 0
  }
  if {[$from getWidth] != [$to getWidth] || [$from getHeight] != [$to getHeight]} {
    return 0
  }
  set shapes [eco_vt_shapes $from]
  return [expr {[llength $shapes] > 0 && $shapes eq [eco_vt_shapes $to]}]
}

proc eco_vt_flavour {master_name} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> flavour]} {
    return $flavour
  }
  return ""
}

proc eco_vt_name {master_name flavour} {
  if {[eco_vt_flavour $master_name] eq ""} {
    error "eco_vt.tcl: $master_name has no flavour suffix"
  }
  regsub {_ASAP7_75t_(SL|L|R)$} $master_name "_ASAP7_75t_$flavour" name
  return $name
}

# the other flavours' LEFs, read once
proc eco_vt_read_lefs {} {
  if {![info exists ::env(ECO_VT_LEFS)] || $::env(ECO_VT_LEFS) eq ""} {
    return
  }
  set db [ord::get_db]
  foreach lef $::env(ECO_VT_LEFS) {
    if {![file isfile $lef]} {
      error "eco_vt.tcl: no LEF $lef (ECO_VT_LEFS)"
    }
    set lib_name [file rootname [file tail $lef]]
    if {[$db findLib $lib_name] ne "NULL"} continue
    puts "eco_vt.tcl: read_lef -library $lef"
    read_lef -library $lef
  }
}

# Swap one cell to another flavour. Stops the round on a cell that is not
# there, a master without the flavour, a different footprint or a master
# that the timer has no Liberty for.
set ::eco_vt_swaps {}
proc eco_vt_cell {inst_name} {
  set cell [get_cells -quiet $inst_name]
  if {[llength $cell] != 1} {
    error "eco_vt.tcl: no cell $inst_name"
  }
  return $cell
}

# the net on a pin, by name, through the timer
proc eco_vt_pin_net {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1} {
    error "eco_vt.tcl: no pin $pin_name"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] != 1} {
    error "eco_vt.tcl: $pin_name is not connected"
  }
  return [get_full_name $net]
}

proc eco_vt_swap {inst_name flavour reason} {
  set cell [eco_vt_cell $inst_name]
  set from [[[sta::sta_to_db_inst $cell] getMaster] getName]
  set to [eco_vt_name $from $flavour]
  if {$to eq $from} {
    error "eco_vt.tcl: $inst_name is $from already"
  }
  if {[[ord::get_db] findMaster $to] eq "NULL"} {
    error "eco_vt.tcl: no master $to for $inst_name (ECO_VT_LEFS)"
  }
  if {![eco_vt_same_footprint $from $to]} {
    error "eco_vt.tcl: $to does not share the footprint of $from ($inst_name)"
  }
  if {[get_lib_cells -quiet $to] eq ""} {
    error "eco_vt.tcl: no Liberty cell $to for $inst_name"
  }
  if {![replace_cell $cell $to]} {
    error "eco_vt.tcl: replace_cell refused $to for $inst_name"
  }
  lappend ::eco_vt_swaps [list $inst_name $from $to $reason]
}

proc eco_vt_undo {inst_name from} {
  if {![replace_cell [eco_vt_cell $inst_name] $from]} {
    error "eco_vt.tcl: replace_cell refused $from for $inst_name"
  }
  set ::eco_vt_swaps [lrange $::eco_vt_swaps 0 end-1]
}

# worst hold slack through a pin, over the corners (ps); a pin with no hold
# path reads as clear
proc eco_vt_hold {pin} {
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack > 1e6} {
    return 1e6
  }
  return $slack
}

proc eco_vt_setup_at {pin} {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack > 1e6} {
    return 1e6
  }
  return $slack
}

# worst hold slack over a cell's output pins and the given pins (ps)
proc eco_vt_cell_hold {name pins} {
  set worst 1e6
  foreach pin [concat [get_pins -of_objects [eco_vt_cell $name] -filter "direction==output"] $pins] {
    set worst [expr {min($worst, [eco_vt_hold $pin])}]
  }
  return $worst
}

# Setup by swaps to SLVT alone. For each endpoint under MARGIN (ps), worst
# first, the LVT cells on its worst path are tried in the order of their
# delay on it, and then the endpoint's own register (its setup time). A swap
# stays if the endpoint gains at least 0.1 ps, hold through the cell (and at
# the endpoint, for its register) stays at or over HOLD_MARGIN (or where it
# was, if under), and no pin that drives the cell loses setup under MARGIN;
# else it is undone, and the cell is not tried again. Ends when no endpoint
# under MARGIN has a cell left to try, or after MAX swaps. Returns the
# endpoints still under MARGIN, as {pin slack} pairs.
proc eco_vt_setup {margin hold_margin max} {
  set tried [dict create]
  set kept 0
  while {$kept < $max} {
    set progress 0
    foreach path_end [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint -slack_max $margin -sort_by_slack] {
      set end [get_property $path_end endpoint]
      set slack [get_property $path_end slack]
      set candidates {}
      set previous ""
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && ![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
          lappend candidates [list [get_cells -of_objects $pin] [expr {$arrival - $previous}] {}]
        }
        set previous $arrival
      }
      if {![get_property $end is_port]} {
        lappend candidates [list [get_cells -of_objects $end] -1 [list $end]]
      }
      set ordered {}
      foreach candidate [lsort -real -decreasing -index 1 $candidates] {
        lassign $candidate cell delay extra
        set name [get_full_name $cell]
        set master [get_property $cell ref_name]
        if {[eco_vt_flavour $master] ne "L" || [dict exists $tried $name]} continue
        if {![eco_vt_same_footprint $master [eco_vt_name $master SL]]} continue
        lappend ordered [list $name $master $extra]
      }
      foreach candidate $ordered {
        lassign $candidate name master extra
        dict set tried $name 1
        set hold_before [eco_vt_cell_hold $name $extra]
        set drivers {}
        foreach in [get_pins -of_objects [eco_vt_cell $name] -filter "direction==input"] {
          set net [get_nets -quiet -of_objects $in]
          if {$net eq ""} continue
          foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
            lappend drivers [list $driver [eco_vt_setup_at $driver]]
          }
        }
        eco_vt_swap $name SL ""
        set after [eco_vt_setup_at $end]
        set hold_after [eco_vt_cell_hold $name $extra]
        set ok [expr {$after >= $slack + 0.1 && $hold_after >= min($hold_before, $hold_margin)}]
        foreach item $drivers {
          lassign $item driver before
          if {[eco_vt_setup_at $driver] < min($before, $margin)} {
            set ok 0
          }
        }
        if {!$ok} {
          eco_vt_undo $name $master
          continue
        }
        lset ::eco_vt_swaps end 3 [format "setup at %s, %.1f -> %.1f ps, hold through it %.1f -> %.1f ps" \
          [get_full_name $end] $slack $after $hold_before $hold_after]
        incr kept
        set progress 1
        break
      }
      if {$progress} break
    }
    if {!$progress} break
  }
  set left {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint -slack_max $margin -sort_by_slack] {
    lappend left [list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
  }
  return $left
}

# the swaps for eco.rpt
proc eco_vt_report {report} {
  puts $report "cells swapped to another flavour, in place, wires kept: [llength $::eco_vt_swaps]"
  foreach item $::eco_vt_swaps {
    lassign $item name from to reason
    puts $report "  $name  $from -> $to  ($reason)"
  }
}
