# Power grid

# Connect supply pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps over rows and macros
# The block's supply pins are the M8 and M9 straps. Each net's M9 straps lie
# 8 um apart, so feed points on a 40 um grid always land on one. M8 and M9
# carry no signals, so their straps are near the kit's widest (2 um): at
# 1.6 um every 20 um, the static drop was 14.9% on VDD (run route-window8,
# p2e), and 8.4% with these straps after the ECO of the same layout (p2f).
define_pdn_grid -name core_grid -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -spacing 9.456 -pitch 20.0 -offset 4.0
add_pdn_stripe -grid core_grid -layer M8 -width 1.8 -spacing 2.2 -pitch 8.0 -offset 1.0
add_pdn_stripe -grid core_grid -layer M9 -width 1.8 -spacing 2.2 -pitch 8.0 -offset 1.0

# Vias between layers
# Default via arrays from M6 up break the cut spacing rules (V6 and V8), so
# those connections get an explicit cut pitch.
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core_grid -layers {M7 M8}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch {0.228 0.228}

# Queue macros
# Their M4 supply pins run across the full width, so the core grid's M5
# straps reach them directly.
define_pdn_grid -name macro_grid -voltage_domains CORE -macro -cells fakeregfile_32x46 \
  -halo {1.0 0.54 1.0 0.54}
add_pdn_connect -grid macro_grid -layers {M4 M5}
