# Power grid: met1 rails, met4 upright and met5 flat straps, block pins on met5

# Supply nets
add_global_connection -net vccd1 -inst_pattern .* -pin_pattern {^VPWR$} -power
add_global_connection -net vccd1 -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net vccd1 -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net vssd1 -inst_pattern .* -pin_pattern {^VGND$} -ground
add_global_connection -net vssd1 -inst_pattern .* -pin_pattern {^VNB$}
add_global_connection -net vssd1 -inst_pattern .* -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power vccd1 -ground vssd1

# Core grid. A 150 um pitch keeps the static drop well inside 3% at the
# specification's 75 mA. The met5 straps run on to both die edges, where the
# chip joins them, because met5 is the top metal.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 150.0 -spacing 73.4 -offset 37.5
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 150.0 -spacing 73.4 -offset 37.5 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAMs: their rings are upright met4 at the left and right edges, which the
# met5 straps cross and drop onto
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} \
  -orient {R0 MX MY} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
