# A partition floorplan with every other standard cell removed, which leaves it near
# half of the 53% start target. The utilization check must fail on it.
read_db $::env(ODB)
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  if {[incr count] % 2} {
    odb::dbInst_destroy $inst
  }
}
write_db $::env(BAD_ODB)
