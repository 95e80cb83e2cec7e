# Self-test of flow/common/eco_vt.tcl on the small block of
# tests/eco_route_held (six cells, LVT, placed): TEST_CASE picks the case,
# and each case prints RESULT lines or stops with the script's error.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib $platform/lib/NLDM
foreach flavour {LVT SLVT} {
  read_liberty $lib/asap7sc7p5t_INVBUF_${flavour}_TT_nldm_220122.lib.gz
  read_liberty $lib/asap7sc7p5t_SIMPLE_${flavour}_TT_nldm_211120.lib.gz
}
# the block of tests/eco_route_held, placed
set ::env(TEST_WORK) [pwd]
source [file join [file dirname [info script]] .. eco_route_held place.tcl]
source [file join [file dirname [info script]] .. .. flow common eco_vt.tcl]
set ::env(ECO_VT_LEFS) $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
if {$::env(TEST_CASE) eq "missing_lef"} {
  set ::env(ECO_VT_LEFS) $platform/lef/no_such.lef
}
eco_vt_read_lefs
# a path of the six cells held to 20 ps, which none meets
set_max_delay 20 -from [get_ports a] -to [get_ports y]

proc pins_of {block name} {
  set shapes {}
  foreach iterm [[$block findInst $name] getITerms] {
    lappend shapes [[$iterm getMTerm] getName] [$iterm getBBox]
  }
  return $shapes
}
proc box {iterm} { return [list [$iterm xMin] [$iterm yMin]] }

switch $::env(TEST_CASE) {
  footprints {
    puts "RESULT same BUFx2 L SL [eco_vt_same_footprint BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL]"
    puts "RESULT same BUFx2 BUFx3 [eco_vt_same_footprint BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L]"
    puts "RESULT same BUFx2 unknown [eco_vt_same_footprint BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R]"
  }
  swap {
    set before {}
    foreach iterm [[$block findInst b2] getITerms] {
      lappend before [[$iterm getMTerm] getName] [[$iterm getBBox] xMin] [[$iterm getBBox] yMin] \
        [[$iterm getBBox] xMax] [[$iterm getBBox] yMax]
    }
    eco_vt_swap b2 SL "test"
    set after {}
    foreach iterm [[$block findInst b2] getITerms] {
      lappend after [[$iterm getMTerm] getName] [[$iterm getBBox] xMin] [[$iterm getBBox] yMin] \
        [[$iterm getBBox] xMax] [[$iterm getBBox] yMax]
    }
    puts "RESULT master [[[$block findInst b2] getMaster] getName]"
    puts "RESULT pins kept [expr {$before eq $after}]"
    puts "RESULT swaps [llength $::eco_vt_swaps]"
  }
  setup {
    set before [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
    set left [eco_vt_setup 10 5 20]
    set after [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
    puts [format "RESULT setup %.1f -> %.1f ps, %d swaps, %d endpoints left" $before $after \
      [llength $::eco_vt_swaps] [llength $left]]
    foreach item $::eco_vt_swaps {
      puts "RESULT swapped [lindex $item 0] [lindex $item 2]"
    }
  }
  no_cell {
    eco_vt_swap b9 SL "test"
  }
  no_flavour {
    eco_vt_swap b2 R "test"
  }
  same {
    eco_vt_swap b2 L "test"
  }
  missing_lef {
  }
}
