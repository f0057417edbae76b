# ============================================================================
# scan_swap.tcl
# Mux-D scan flops in place of plain flops
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 920 "scan_en has no net"
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# DFFHQN and DFFLQN have SDFH and SDFL twins of the same drive and flavour.
# ASAP7 has no scan flop with an asynchronous set or reset, so such a flop
# stops the flow. The SI pins stay open until the chains are stitched after
# global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  set master_name [$master getName]
  if {[string match ICG* $master_name] || [string match SDF* $master_name]} continue
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive flavour]} {
    utl::error FLW 921 "[$inst getName] is a $master_name, which has no scan twin"
  }

  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
utl::info FLW 922 "$swapped flops swapped for scan flops"
