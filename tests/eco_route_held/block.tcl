# The small block of the self-tests of flow/common/eco_route_held.py and
# eco_route_incr.py, placed and routed, written to TEST_WORK/routed.odb;
# sourced by build.tcl and build_incr.tcl
source [file join [file dirname [info script]] place.tcl]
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
