# The small block of the self-tests of flow/common/eco_route_held.py,
# eco_route_incr.py and eco_vt.tcl, placed (six cells, LVT); sourced by
# block.tcl and tests/eco_vt/vt.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set work $::env(TEST_WORK)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_verilog [file join [file dirname [info script]] tiny.v]
link_design tiny
initialize_floorplan -die_area {0 0 8 8} -core_area {1.08 1.08 6.912 6.912} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
set block [ord::get_db_block]
set x 1.5
foreach name {b1 b2 b3 b4 g1 b5} {
  set inst [$block findInst $name]
  $inst setLocation [expr {int($x * 1000)}] 2160
  $inst setPlacementStatus PLACED
  set x [expr {$x + 0.8}]
}
detailed_placement
