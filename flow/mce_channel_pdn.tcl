add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6, M6 straps as the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(M5_STRAP_WIDTH) -spacing 0.072 -pitch $::env(M5_STRAP_PITCH) -offset $::env(M5_STRAP_OFFSET) -extend_to_core_ring
add_pdn_stripe -grid core -layer M6 -width $::env(M6_STRAP_WIDTH) -spacing 0.096 -pitch $::env(M6_STRAP_PITCH) -offset $::env(M6_STRAP_OFFSET) -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M5 straps across the macros reach their M4 supply pins
define_pdn_grid -name macros -macro -cells $::env(MACRO_MASTERS) -halo [concat $::env(MACRO_HALO_X) $::env(PDN_HALO_Y) $::env(MACRO_HALO_X) $::env(PDN_HALO_Y)] -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width $::env(M5_STRAP_WIDTH) -spacing 0.072 -pitch $::env(M5_STRAP_PITCH) -offset $::env(M5_STRAP_OFFSET)
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
