# Power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Die mesh
# M1 and M2 follow the rows, M5 straps join them in the band and the centre, and an M6 and M7 mesh
# covers the whole die, lanes included. The M7 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
# The M6 offset keeps every strap pair at least 0.2 um clear of the lanes' pin rows on their north and
# south edges (y 105.11 to 105.30 and 18.36 to 18.55), so that those pins can be reached from M6. At an
# offset of 1.5 a VSS strap lay over the north pins and the router shorted 55 wires to it.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 2.4
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Give the M6 to M7 vias an explicit cut pitch, because the default arrays break the V6 cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# Lanes
# The lanes' own M5 straps are their supply pins, and the mesh reaches them from M6.
define_pdn_grid -macro -cells tea_lane -name lanes -voltage_domains CORE
add_pdn_connect -grid lanes -layers {M5 M6}

# SRAMs
# The SRAMs' supply pins are M4 rails across the macro, crossed here by M5 straps joined to the mesh.
define_pdn_grid -macro -cells fakeram_256x128 -name srams -voltage_domains CORE -halo {2 0 2 0}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
