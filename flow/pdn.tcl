# Power grid: M1/M2 rails, an M8/M9 mesh, and M5 straps that carry the via stacks between them

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The rails run parallel to M8 and are too narrow for a stack up to M9, so a narrow
# M5 strap under each M9 strap picks them up.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 4.68 -pitch 9.6 -offset 3.14
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.2 -pitch 9.6 -offset 2.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.2 -pitch 9.6 -offset 2.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# pdngen's default cut arrays from V6 up break the deck's cut spacing. Eight rows
# keep the stack's M6 pads under the deck's 0.64 um limit on M6 width across its
# direction: the full 1.6 um of the M8 strap gave 1.57 um pads (M6.W.2).
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grids: M5 straps across the M4 supply pins, joined to M8
define_pdn_grid -name macros -voltage_domains CORE -macro -default -orient {R0 MY MX R180} \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_stripe -grid macros -layer M5 -width 0.216 -spacing 0.24 -pitch 4.8 -offset 1.2
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows 8
