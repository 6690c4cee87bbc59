# civet_aie power grid: M8 and M9 mesh, M5 straps in every channel, and
# M6 and M7 landings on the partitions' M5 straps

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set core [[ord::get_db_block] getCoreArea]

# Mesh pitch per net, with VDD and VSS half a pitch apart
set mesh_pitch 21.6

# One M8 strap of each net runs along hw and he, between the north and
# south convolution partitions, so that the M5 straps there reach the mesh.
set hw_centre [expr {([$core yMin] + [$core yMax]) / 2.0 / $micron}]
set m8_offset [expr {fmod($hw_centre - $mesh_pitch / 4 - [$core yMin] / double($micron), $mesh_pitch)}]

# Top grid, with its supply pins on M9. Rows exist only in the channels,
# and the M5 straps are cut at the partitions' obstructions, so they stay
# in cw, ce, hw and he.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.216 -spacing 2.484 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing [expr {$mesh_pitch / 2 - 1.6}] \
  -pitch $mesh_pitch -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing [expr {$mesh_pitch / 2 - 1.6}] \
  -pitch $mesh_pitch -offset 5.4
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Landings. Over each partition the M6 rows are placed from its own
# bounding box, VDD and VSS half a pitch apart and centred on it, so the
# landing points are one set in the partition frame for R0, MX, MY and
# R180. They cross every M5 strap of their net.
set landing_pitch 10.8
foreach master {civet_conv civet_contour} {
  set height [expr {[[[ord::get_db] findMaster $master] getHeight] / double($micron)}]
  define_pdn_grid -name landing_$master -voltage_domains CORE -macro -cells $master
  add_pdn_stripe -grid landing_$master -layer M6 -width 0.288 \
    -spacing [expr {$landing_pitch / 2 - 0.288}] -pitch $landing_pitch \
    -offset [expr {fmod($height, $landing_pitch) / 2}]
  add_pdn_stripe -grid landing_$master -layer M7 -width 0.544 \
    -spacing [expr {$mesh_pitch / 2 - 0.544}] -pitch $mesh_pitch -offset 2.7
  add_pdn_connect -grid landing_$master -layers {M5 M6}
  add_pdn_connect -grid landing_$master -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid landing_$master -layers {M7 M8}
}
