# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 to M7, and a mesh on M8 and M9 that carries no signal.
# The block's supply pins are the M9 mesh, where the package bumps land.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
# M8 and M9 carry no signal, so their straps take the deck's widest line (2 um) at 8 um a rail.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The deck wants 45 nm between V6 cuts, more than the default array gives.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# Without a wider cut pitch the V8 array breaks the deck's spacing.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# The SRAM supply pins are M4 bars across the macro, reached only by M5 straps over it. At the
# core's 5.4 um pitch a bar had one or two vias, and the macros dropped 20 mV more than the cells
# beside them. The macro grids put an M5 pair every 1.08 um, and every 0.54 um over the 32x46
# register files, which draw the most current for their size.
define_pdn_grid -name contexts -voltage_domains CORE -macro -cells {fakeregfile_32x46} -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid contexts -layer M5 -width 0.12 -spacing 0.072 -pitch 0.54 -offset 0.15
add_pdn_connect -grid contexts -layers {M4 M5}
add_pdn_connect -grid contexts -layers {M5 M6}

define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
