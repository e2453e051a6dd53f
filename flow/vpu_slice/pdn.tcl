# NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M6 straps are the block's supply pins, and the top reaches them from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 at half the M6 pitch and 0.216 um wide, against 0.12: the first routed slice dropped 0.92% against its 0.5%, most of
# it in the 1x2 M5-M6 vias and in the M2 rails of the column gap, which one M5 strap fed from its edge.
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.096 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# BANK MACROS
# M5 straps at 1.8 um over the banks, three times the stock density, take the macro current up from their M4 rails.
# The banks draw most of the slice's power, so their straps are as wide as the core's, for 2x2 vias to M6.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid banks -layer M5 -width 0.216 -spacing 0.096 -pitch 1.8 -offset 0.6
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen

# BANK PIN COVERS
# The banks' layout is an empty stub, so in the slice's GDS each M4-M5 via over a bank stands alone, 0.096 um tall and
# 0.216 um wide, which M4.W.3 forbids (an even multiple of the minimum width) once the slice is read flat at the top.
# A special wire over each M4 supply pin holds the pin's metal in the slice itself; on a real macro it lies inside the
# pin. It stops 48 nm short of the pin's ends (see cover_macro_pins).
cover_macro_pins fakeregfile_128x64 M4
