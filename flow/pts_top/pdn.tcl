# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6 for the spine and channels, M7 over everything,
# M8 and M9 for power alone
# the M6 straps stop at the band blockages, which pdngen leaves free
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7 every 5.4 um: at 10.8 um the first 2.0 top dropped 2.10% (VDD) and 2.21% (VSS) at the 1.2 GHz grade's
# power, the worst at the tiles' centres, and 1.56% and 1.73% at 5.4 um
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.48 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0

# V6 and V7 cuts need 0.046 um of spacing and V8 cuts 0.057 um, wider than pdngen's arrays
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles: the top's M7 straps land on the tile's M6 supply pins
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells pts_tile -halo 0
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# SRAMs: M4 supply pins under the top's M5 straps
define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo 1.08
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
