# supplies
connect_supplies
set_voltage_domain -power VDD -ground VSS

# core grid: M1 rails, M5 and M6 straps, and M7 straps that are the block's pins
define_pdn_grid -name core -pins M7
# M2 rails over the M1 rails give each rail via an M2 end cap. A bare via
# from M1 to M5 stands within 30 nm of the V1 inside some flops (V1.S.3).
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width [dict get $m5_strap width] \
    -pitch [dict get $m5_strap pitch] -offset [dict get $m5_strap offset]
add_pdn_stripe -grid core -layer M6 -width [dict get $m6_strap width] \
    -pitch [dict get $m6_strap pitch] -offset [dict get $m6_strap offset]
add_pdn_stripe -grid core -layer M7 -width [dict get $m7_strap width] \
    -pitch [dict get $m7_strap pitch] -offset [dict get $m7_strap offset]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default cut pitch of M6 to M7 vias breaks the via spacing rule
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# macro grid: the macros' M4 supply pins strapped from M5, joined to the core's
# M6. The core grid already joins M6 to M7 over the macros, and a second via
# array there breaks the V6 cut spacing.
define_pdn_grid -name macros -macro -cells $macro_master -halo {0.5 0.5} -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width [dict get $macro_m5_strap width] \
    -pitch [dict get $macro_m5_strap pitch] -offset [dict get $macro_m5_strap offset]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
