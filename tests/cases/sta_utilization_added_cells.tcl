# Every standard cell of the partition placed a second time, as an ECO applied
# twice would leave it.
# Expected: utilization .* over the .* limit
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
  set copy [odb::dbInst_create $block $master "[$inst getName]_again"]
  $copy setLocation {*}[$inst getLocation]
  $copy setPlacementStatus PLACED
}
