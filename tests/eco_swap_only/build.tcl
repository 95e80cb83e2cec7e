# The six-cell block of tests/eco_route_held, routed and filled, with the
# SLVT views in its database as the flow's own rounds have them, and its
# extraction: the routed database and SPEF that
# flow/common/eco_swap_only.tcl reads. TEST_WORK names the folder.
source [file join [file dirname [info script]] .. eco_route_held block.tcl]
read_lef -library $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# fill after the route, in the primary flavour
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
check_placement
write_db $work/routed.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $work/routed.spef
file delete tiny.totCap
