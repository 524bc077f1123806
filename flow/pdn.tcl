# supply connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: M1 rails under M9 straps, fed from the M9 straps
# M8 runs parallel to the rails, and a strap of one net there leaves the other
# net's rails below it without a via, so M8 straps are kept to the SRAMs.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
# The M1 rails are 18 nm wide, at about 70 ohm/um, so the drop is set by the
# longest run of rail from a strap: the straps of each net stand 5.4 um apart.
lassign $::env(PDN_STRAPS) strap_width strap_spacing strap_pitch strap_offset
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M9} -max_rows 1 -max_columns 1

# SRAMs: M8 straps across each macro, and stacks from its M4 supply pins
# M8 to M9 vias keep the cut pitch that the GDS check of the upper vias needs.
define_pdn_grid -name sram -macro -cells {fakeram.*} -halo 0.54 -voltage_domains CORE
add_pdn_stripe -grid sram -layer M8 -width 0.96 -spacing 4.44 -pitch 10.8 -offset 2.7
# The stacks from the macro pins take two cuts side by side, which the GDS
# check of V6 wants 45 nm apart, so they keep a cut pitch of 80 nm.
add_pdn_connect -grid sram -layers {M4 M9} -max_rows 1 -max_columns 2 -cut_pitch {0.08 0.08}
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch 0.114
