# The small block of the self-tests of flow/common/eco_route_held.py and
# eco_route_incr.py, placed and routed, written to TEST_WORK/routed.odb;
# sourced by build.tcl and build_incr.tcl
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
source $platform/fastroute.tcl
global_route
detailed_route -droute_end_iter 10
if {[drt::detailed_route_num_drvs] > 0} {
  error "block.tcl: the small block did not route clean"
}
write_db $work/routed.odb

# the round's edit: a new buffer, eco_b, in front of b4 on n3, driving a new
# net eco_n; returns n3
proc eco_buffer {block} {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set new [odb::dbInst_create $block $master eco_b]
  $new setLocation 4260 3240
  $new setPlacementStatus PLACED
  set n3 [$block findNet n3]
  set n4 [odb::dbNet_create $block eco_n]
  [[$block findInst b4] findITerm A] connect $n4
  [$new findITerm A] connect $n3
  [$new findITerm Y] connect $n4
  return $n3
}
