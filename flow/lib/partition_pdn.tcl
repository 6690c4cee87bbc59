# Partition power grid: M1 and M2 rails, M5 straps that are the supply pins

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The straps alternate VDD and VSS every half pitch and are centred on the
# core, so a strap of each net maps onto one of the same net when the top
# mirrors the partition (MX, MY or R180). The top's via stacks land on them
# at points fixed in this frame.
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set core_width [expr {[[[ord::get_db_block] getCoreArea] dx] / double($micron)}]
set strap_width 0.216
set strap_pitch 5.400
set strap_offset [expr {fmod($core_width, $strap_pitch) / 2}]
set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]

# Standard cell grid. The stripe offset is measured to the first strap's
# centre.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAMs take their M4 supply pins from the M5 straps that cross them
set sram_masters {}
foreach inst [find_macros] {
  lappend sram_masters [[$inst getMaster] getName]
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsort -unique $sram_masters] \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}
