# A partition with two of every five cells outside SLVT swapped to their SLVT twin,
# which puts its share well over 35%. The SLVT share check must fail on it.
read_db $::env(ODB)
set db [ord::get_db]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} {
    continue
  }
  if {[incr count] % 5 >= 2} {
    continue
  }
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
  }
}
write_db $::env(BAD_ODB)
