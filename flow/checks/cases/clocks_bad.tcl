# A partition with one register's clock pin taken from its leaf net through a chain of
# ten buffers beside it, which delays that register by well over the skew limit. The
# clock check must fail on it.
read_db $::env(ODB)
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  if {$net ne "NULL" && [string match clknet_* [$net getName]]} {
    break
  }
}
lassign [$inst getLocation] x y
$clock_pin disconnect
for {set index 0} {$index < 10} {incr index} {
  set delay [odb::dbInst_create $block $buffer late_clock_buffer_$index]
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $net
  set net [odb::dbNet_create $block late_clock_net_$index]
  [$delay findITerm Y] connect $net
}
$clock_pin connect $net
puts "clocks_bad: [$inst getName] behind ten buffers"
write_db $::env(BAD_ODB)
