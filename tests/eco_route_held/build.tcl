# Self-test of flow/common/eco_route_held.py: a small block, routed, and a
# round on it that destroys the wire of one net (n2) and inserts a buffer
# on another (n3), written as that script's inputs. TEST_WORK names the
# folder.
source [file join [file dirname [info script]] block.tcl]
set block [ord::get_db_block]

# the round: n2 loses its wire, and a new buffer goes in front of b4 on n3
odb::dbWire_destroy [[$block findNet n2] getWire]
set n3 [eco_buffer $block]
odb::dbWire_destroy [$n3 getWire]
detailed_placement
set names [open $work/6_eco_changed_nets.txt w]
puts $names "eco_n\nn2\nn3"
close $names
write_db $work/6_eco_unrouted.odb
write_def $work/6_eco_unrouted.def
