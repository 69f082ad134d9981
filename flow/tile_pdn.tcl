# mvu_tile power grid
source $::env(FLOW_DIR)/platform.tcl
read_db $::env(IN_DB)
source $::env(FLOW_DIR)/settings.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# grid
# M1 and M2 follow the rows. M5 straps feed the rails, and the M6 straps are the
# tile's supply pins. M6 runs across the tile, so every M7 strap that the top lays over
# the tile lands on each M6 strap of its net, at any M7 pitch and tile orientation.
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

# pdngen also makes pins of the rail ends on M1 and M2 at the side edges. The top joins
# the tile on M6 alone, so each supply pin is rebuilt from its M6 shapes.
source $::env(FLOW_DIR)/supply_pins.tcl
rebuild_supply_pins M6

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUT_DB)
