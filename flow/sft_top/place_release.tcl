# ==============================================================================
# place_release.tcl
# Spine centre region removed before legalization
# ==============================================================================

# The region only steers global placement. Repair buffers join no group, and
# the legalizer keeps every cell outside a group out of its region, so with
# the region in place it could not legalize the buffers that the resizer put
# there (DPL-0036). Legalization moves cells little, so the crossbar stays
# where global placement left it.
set block  [ord::get_db_block]
set region [$block findRegion spine_centre]
if {$region ne "NULL"} {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  utl::info FLW 911 "spine centre region released for legalization"
}
