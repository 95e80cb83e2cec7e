# The placement regions have steered global placement and go before legalisation
set block [ord::get_db_block]
set regions [$block getRegions]
if {![llength $regions]} {
  error "regions_release.tcl: no placement regions"
}
foreach region $regions {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
