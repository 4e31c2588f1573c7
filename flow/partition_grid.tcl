# Partition power grid
# M1 and M2 rails, M5 straps down to the rails, M6 straps on top as the block
# pins. Over each SRAM the M5 straps drop onto its M4 supply stripes.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.168 -pitch 2.88 -offset 1.44
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.192 -pitch 4.32 -offset 1.08 \
    -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

define_pdn_grid -name sram -macro -cells $::env(SRAM_MACRO) -voltage_domains CORE \
    -halo {0.5 0.5 0.5 0.5} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.168 -pitch 1.44 -offset 0.48
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
