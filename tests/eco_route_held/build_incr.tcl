# Self-test of flow/common/eco_route_incr.py: the small block of build.tcl,
# routed, and a round on it inside an incremental global route, as
# flow/common/eco.tcl runs one with ECO_KEEP_WIRES = 1: n2 loses its wire,
# and a new buffer goes in front of b4 on n3, whose wire goes too. The new
# net gets guides; the round's database is written as 6_eco_unrouted.odb.
# TEST_WORK names the folder.
source [file join [file dirname [info script]] block.tcl]
set block [ord::get_db_block]

global_route -start_incremental
set n3 [eco_buffer $block]
detailed_placement
odb::dbWire_destroy [[$block findNet n2] getWire]
odb::dbWire_destroy [$n3 getWire]
global_route -end_incremental
if {[info exists ::env(TEST_UNGUIDED)]} {
  foreach guide [[$block findNet $::env(TEST_UNGUIDED)] getGuides] {
    odb::dbGuide_destroy $guide
  }
}
write_db $work/6_eco_unrouted.odb
