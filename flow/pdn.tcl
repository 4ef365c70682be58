# Power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core_grid -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -spacing 0.5 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core_grid -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 3.0
add_pdn_stripe -grid core_grid -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 3.0

add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}

# Via pitch above M6
# pdngen packs V6 cuts 34 nm apart and V8 cuts closer than the GDS check allows, so both arrays
# get an explicit cut pitch.
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core_grid -layers {M7 M8}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch 0.114

# SRAM grids
# The banks and register files bring their supply as M4 bars. Their own M5 straps, closer than
# the core's, make sure that the 6 um register files meet both nets. A grid halo of 1 um keeps
# the core's M5 over the row just beside each macro, whose rails otherwise had no via up for
# 40 um and more.
define_pdn_grid -name bank_grid -macro -cells {fakeram_256x128 fakeram_256x64} -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid bank_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid bank_grid -layers {M4 M5}
add_pdn_connect -grid bank_grid -layers {M5 M6}

# A register file draws about 5 mW through a 6 by 17 um outline, so its grid reaches M8 on its
# own straps. With only M5 up to the core's M6, the north row dropped 36 mV.
define_pdn_grid -name regfile_grid -macro -cells {fakeregfile_32x46} -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid regfile_grid -layer M5 -width 0.216 -spacing 0.984 -pitch 2.4 -offset 0.6
add_pdn_stripe -grid regfile_grid -layer M6 -width 0.288 -spacing 0.912 -pitch 2.4 -offset 0.6
add_pdn_stripe -grid regfile_grid -layer M7 -width 0.544 -spacing 0.5 -pitch 2.4 -offset 0.4
add_pdn_connect -grid regfile_grid -layers {M4 M5}
add_pdn_connect -grid regfile_grid -layers {M5 M6}
add_pdn_connect -grid regfile_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid regfile_grid -layers {M7 M8}
