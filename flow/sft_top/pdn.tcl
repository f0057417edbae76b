# ==============================================================================
# pdn.tcl
# Top power grid, M1 to M9
# ==============================================================================

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Standard cell grid
# ------------------------------------------------------------------------------
# Rails and M5 straps serve the cells in the spine and the channels. The
# partitions obstruct M1 to M5, so those straps stop at their edges.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3

# M6 straps only in the spine and the two edge channels. Over a partition M6
# belongs to the partition, apart from the top's signal bands, which pdngen
# would otherwise fill with straps.
set block   [ord::get_db_block]
set units   [$block getDefUnits]
set core_y0 [expr {double([[$block getCoreArea] yMin]) / $units}]
set core_y1 [expr {double([[$block getCoreArea] yMax]) / $units}]
set upper_y0 $core_y1
set lower_y1 $core_y0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sft_part"} continue
  set box [$inst getBBox]
  set upper_y0 [expr {min($upper_y0, double([$box yMin]) / $units)}]
  set lower_y1 [expr {max($lower_y1, double([$box yMax]) / $units)}]
}

set spine_straps [expr {int(($upper_y0 - $lower_y1 - 1.0) / 5.4)}]
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 \
  -offset [expr {$lower_y1 - $core_y0 + 1.0}] -number_of_straps $spine_straps
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 \
  -offset 1.5 -number_of_straps 1
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 \
  -offset [expr {$core_y1 - $core_y0 - 2.2}] -number_of_straps 1

# ------------------------------------------------------------------------------
# Upper grid
# ------------------------------------------------------------------------------
# M7 straps cross the partitions' M6 supply pins at 8.64 um for each net,
# VDD and VSS interleaved 4.32 um apart.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 3.776 -pitch 8.64 -offset 2.16

# M8 at 10 um for each net. M9 runs under the bump columns, which are 25 um
# apart and alternate between the nets, so each net's bumps and straps repeat
# every 50 um. The first column is 16.7 um from the die edge.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.4  -pitch 10.0 -offset 2.5
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 23.4 -pitch 50.0 -offset 15.9

# ------------------------------------------------------------------------------
# Vias
# ------------------------------------------------------------------------------
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# V6 and V8 arrays at the default cut pitch break the via spacing rules
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------------
# The partition's supply pins are its M6 straps. The top's M7 straps drop onto
# them wherever they cross.
define_pdn_grid -name partitions -macro -cells sft_part -voltage_domains CORE \
  -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
