# ============================================================================
# port_buffers.tcl
# Port buffers that join the port register band
# ============================================================================

# The stock flow buffers the ports only after its remove_buffers, too late
# for the band. The buffers are made here instead (DONT_BUFFER_PORTS = 1) and
# held with dont_touch until global placement has run, so that remove_buffers
# keeps them. place.tcl releases them.
set_dont_use $::env(DONT_USE_CELLS)
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

set block [ord::get_db_block]
set group [[$block findRegion port_band] getGroups]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK}} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    $group addInst $inst
    $inst setDoNotTouch 1
    incr port_buffers
  }
}
utl::info FLW 960 "$port_buffers port buffers in the port band"
