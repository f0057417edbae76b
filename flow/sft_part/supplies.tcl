# ============================================================================
# supplies.tcl
# Supply pins on their nets, SRAMs on the grid
# ============================================================================

set block [ord::get_db_block]
global_connect

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      utl::warn FLW 950 "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      incr open_pins
    }
  }
}

# ----------------------------------------------------------------------------
# SRAM supply pins
# ----------------------------------------------------------------------------
# The SRAMs block M1 to M4, so every M4-M5 via of a supply net inside a macro
# lands on its M4 supply pins. A macro with none on a net is not on the grid.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro [$inst getBBox]
  foreach net_name {VDD VSS} {
    set vias 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        if {[[$via getBottomLayer] getName] ne "M4"} continue
        if {[$box xMin] >= [$macro xMin] && [$box xMax] <= [$macro xMax] && [$box yMin] >= [$macro yMin] && [$box yMax] <= [$macro yMax]} {
          incr vias
        }
      }
    }
    if {$vias == 0} {
      utl::warn FLW 952 "[$inst getName] has no $net_name via from the grid"
      incr open_pins
    }
  }
}

if {$open_pins} {
  utl::error FLW 951 "$open_pins supply pins are not connected"
}
utl::info FLW 953 "every supply pin is on its net and every SRAM on the grid"
