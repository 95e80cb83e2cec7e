# The detailed router keeps signals on M2 to M7; the global router's M8, which
# has no capacity, only kept M7 open over the slices (fastroute.tcl).
set_routing_layers -signal M2-M7 -clock M4-M7

# The global router still ends the via stack of an M7 pin whose net stays
# in the pin's own cell on M8 (seven south pins in top-18), and the detailed
# router stops on any guide outside its layers (DRT-0155). Those M8 pieces
# carry no wire and go.
set removed {}
foreach net [[ord::get_db_block] getNets] {
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] eq "M8"} {
      odb::dbGuide_destroy $guide
      lappend removed [$net getName]
    }
  }
}
set removed [lsort -unique $removed]
puts "route_layers.tcl: M8 guides taken off [llength $removed] nets: $removed"
