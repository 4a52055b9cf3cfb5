# Power grid

# Connect supply pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps over rows and macros
# The block's supply pins are the M8 and M9 straps, 5 um apart for each net,
# so feed points on a 40 um grid always land on one; at 1.5 um they keep the
# kit's 1 um spacing between wide straps. M5 every 2.7 um puts two straps of
# each net over every queue macro, and M7 every 5.4 um meets every M6 strap.
# With M5 and M7 at 5.4 and 20 um and M8 and M9 of 1.8 um every 8 um, the
# static drop was 8.4% on VDD (run route-window8, p2f); this grid gave 2.17%
# on the same layout (runs/grid.rst).
define_pdn_grid -name core_grid -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core_grid -layer M8 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 1.0
add_pdn_stripe -grid core_grid -layer M9 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 1.0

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
# Their M4 supply pins run across the full width. Each macro draws about
# 1.2 mW on 6 x 17 um, so it gets M5 straps of its own every 1.35 um for each
# net, which take its current off the narrow M4 pins within a micron.
define_pdn_grid -name macro_grid -voltage_domains CORE -macro -cells fakeregfile_32x46 \
  -halo {1.0 0.54 1.0 0.54}
add_pdn_stripe -grid macro_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_connect -grid macro_grid -layers {M4 M5}
add_pdn_connect -grid macro_grid -layers {M5 M6}
