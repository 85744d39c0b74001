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
# M8 and M9 at the layers' 2.0 um maximum width
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 2.8 -pitch 9.6 -offset 2.4
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 2.8 -pitch 9.6 -offset 2.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# pdngen's default cut arrays from V6 up break the deck's cut spacing. Eight rows
# keep the stack's M6 pads under the deck's 0.64 um limit on M6 width across its
# direction: the full 1.6 um of the M8 strap gave 1.57 um pads (M6.W.2).
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grids: M5 straps across the M4 supply pins, joined to M8
# Three cut columns on a 0.216 um strap give a 0.192 um M7 pad, an even multiple of
# M7's minimum width (M7.W.3), so the macro stacks take two columns 0.12 um apart.
set macro_halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"

# Delay line register file
# Its 1.5 mW enter the grid along M4 pins only 0.096 um wide, so straps 1.2 um apart,
# with a VSS strap over the middle, keep the run along each pin short.
define_pdn_grid -name delay -voltage_domains CORE -macro -instances {u_delay_line.u_regfile.u_macro} \
  -halo $macro_halo
add_pdn_stripe -grid delay -layer M5 -width 0.216 -spacing 0.24 -pitch 1.2 -offset 0.58
add_pdn_connect -grid delay -layers {M4 M5}
add_pdn_connect -grid delay -layers {M5 M8} -cut_pitch {0.12 0.08} -max_rows 8

# SRAMs
define_pdn_grid -name macros -voltage_domains CORE -macro -default -orient {R0 MY MX R180} \
  -halo $macro_halo
add_pdn_stripe -grid macros -layer M5 -width 0.216 -spacing 0.24 -pitch 4.8 -offset 1.2
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.12 0.08} -max_rows 8
