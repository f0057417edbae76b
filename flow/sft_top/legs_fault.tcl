# ==============================================================================
# legs_fault.tcl
# Faulty copy of the retrimmed top for the leg check
# ==============================================================================

# The check step of legs.tcl must fail on this copy: the west leg's driver is
# LVT again and every buffer of the east leg is RVT, so that the east
# partitions' clock pins come late at FF.
read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]
set db [ord::get_db]

foreach {name master} {
  clock_west        BUFx12_ASAP7_75t_L
  clock_east        BUFx12_ASAP7_75t_R
  eco_leg_01        BUFx12_ASAP7_75t_R
  eco_leg_12        BUFx12_ASAP7_75t_R
  eco_leg_23        BUFx12_ASAP7_75t_R
  clock_column_305  BUFx12_ASAP7_75t_R
  clock_column_419  BUFx12_ASAP7_75t_R
} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "no instance $name in $::env(FAULT_SOURCE)" }
  $inst swapMaster [$db findMaster $master]
}
write_db $::env(FAULT_ODB)
