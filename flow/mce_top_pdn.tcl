add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails in the strips and the west column, M7 over the whole block, M8 and M9 for power alone
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width $::env(M7_STRAP_WIDTH) -spacing $::env(M7_STRAP_SPACING) -pitch $::env(M7_STRAP_PITCH) -offset [expr {$::env(M7_STRAP_PITCH) / 2}] -extend_to_core_ring
add_pdn_stripe -grid core -layer M8 -width $::env(MESH_STRAP_WIDTH) -spacing $::env(MESH_STRAP_SPACING) -pitch $::env(MESH_STRAP_PITCH) -offset 1.0
add_pdn_stripe -grid core -layer M9 -width $::env(MESH_STRAP_WIDTH) -spacing $::env(MESH_STRAP_SPACING) -pitch $::env(MESH_STRAP_PITCH) -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
# cut pitches keep the V6 and V8 arrays within the deck's spacing
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# M7 straps land on the partitions' M6 supply pins
define_pdn_grid -name partitions -macro -cells $::env(MACRO_MASTERS) -halo {0 0 0 0} -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
