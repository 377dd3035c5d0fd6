source flow/afd_top/setup.tcl
read_db $::env(RESULTS)/floorplan/afd_top.odb
read_sdc_strict $::env(SDC)

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The top's own cells get M1 and M2 rails, M5 and M6 straps as in a slice,
# and the M7 straps, which are the block's supply pins, run over the slices.
# The keep-out's obstructions keep every strap out of it.
# The M7 pitch is a sixth of the slice pitch (62.208 um), and its offset puts
# one VSS and one VDD strap 0.336 um either side of each slice's centre line,
# where the middles of the slice's M6 supply pins lie. Every slice then sees
# the same grid, and the drop analysis, which draws a block's current at the
# middle of each of its supply pins, finds a strap beside that point. At the
# 10.8 um pitch the nearest strap lay up to 5 um away along a 0.288 um M6 pin
# and the drop into a slice ranged from 1.0 to 13.1 mV with its position.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.368 -offset 4.848
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# SLICE GRID
# The M7 straps join each slice's M6 supply pins. The vias are spread to the
# kit's V6 spacing, which the generator's default array breaks.
define_pdn_grid -name slices -macro -cells afd_slice -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen
check_supplies 0

save_stage pdn
