# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VDD -pin_pattern {^VDD$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
add_global_connection -net VSS -pin_pattern {^VSS$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD-CELL GRID
# met4 straps are every 54.28 um, twice the partition's pitch, because the
# top's own logic is sparse and the buses between the front-end channel and
# the north spine run north-south on met4. met5 keeps the finer pitch, since
# it also feeds the partitions and the SRAM rings.
define_pdn_grid -name top -voltage_domains CORE -pins met5
add_pdn_stripe -grid top -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid top -layer met4 -width 1.6 -pitch 54.28 -offset 13.57
add_pdn_stripe -grid top -layer met5 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_connect -grid top -layers {met1 met4}
add_pdn_connect -grid top -layers {met4 met5}

# SRAM RINGS
# The top's met5 straps land on the met4 sides of each SRAM's ring.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells sky130_sram_2kbyte_1rw1r_32x512_8 \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

# PARTITIONS
# The partition's supply pins are its met4 straps, joined by the met5 straps
# that cross it.
define_pdn_grid -name column -voltage_domains CORE -macro -cells column_module \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid column -layers {met4 met5}
