# Top region release

# The regions only steer global placement. Repair buffers join no group, so they and the
# legalizer are left free from here on.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  puts "Releasing region [$region getName]"
  odb::dbRegion_destroy $region
}
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
