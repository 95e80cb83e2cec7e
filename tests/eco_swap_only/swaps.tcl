# The swap file of the self-test of flow/common/eco_swap_only.tcl, by
# TEST_CASE. Every case swaps b2 to SLVT, and each bad one then breaks one
# rule of the round.
set block [ord::get_db_block]
eco_vt_swap b2 SL "self-test"
lappend ::eco_swap_notes "swaps (self-test): [llength $::eco_vt_swaps]"

switch $::env(TEST_CASE) {
  moved {
    set inst [$block findInst b5]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 216}] $y
  }
  added {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] eco_b]
    $inst setLocation 4260 3240
    $inst setPlacementStatus PLACED
  }
  master {
    # a change of master that eco_vt_swap does not record
    replace_cell [get_cells b3] BUFx2_ASAP7_75t_SL
  }
  removed {
    odb::dbInst_destroy [$block findInst b5]
  }
  rewired {
    # b4's input from n3 to n1
    set iterm [[$block findInst b4] findITerm A]
    $iterm disconnect
    $iterm connect [$block findNet n1]
  }
  unrouted {
    odb::dbWire_destroy [[$block findNet n2] getWire]
  }
}
