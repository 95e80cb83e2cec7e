# Cells, routing state and wires of one database of the self-test of
# flow/common/eco_swap_only.tcl (TEST_DB), the wires as DEF (TEST_DEF)
read_db $::env(TEST_DB)
set block [ord::get_db_block]

set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    incr fillers
    continue
  }
  puts "CELL [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
}
puts "FILLERS $fillers"
puts "ROUTED [design_is_routed]"
write_def $::env(TEST_DEF)
