# mvu_top power grid

read_db $::env(TOP_DIR)/2_2_pins.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid and mesh
# Rails on M1 and M2 are fed by M5 and M6 straps at half the tile's pitch,
# because the spine carries two SRAMs per column. M7 runs over everything and
# lands on the tiles' M6 straps. M8 and M9 carry only supply, so they are
# wide and dense, and M9 is the macro's supply pin layer under the bumps.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(TOP_M5_PITCH) -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(TOP_M6_PITCH) -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch $::env(TOP_M7_PITCH) -offset 0.6
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch $::env(TOP_M8_PITCH) -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch $::env(TOP_M9_PITCH) -offset 1.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M7 M8}
# The default via arrays from M6 to M7 and from M8 to M9 break the cut
# spacing rules, so their cuts get a wider pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SRAMs
# Their supply pins are M4 bars across the macro. M5 straps of their own,
# kept clear of the macro's edges, reach them and meet the M6 straps above.
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE \
    -halo [lrepeat 4 $::env(TOP_SRAM_HALO)]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# tiles
# A tile's supply pins are its M6 straps. Only the top's M7 straps and the
# mesh above cross it.
define_pdn_grid -name tile -macro -cells mvu_tile -voltage_domains CORE \
    -halo [lrepeat 4 $::env(TOP_TILE_PDN_HALO)]
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078

pdngen

# pdngen also makes pins of the rail and strap ends at the die edge on M1, M2,
# M6 and M8. The chip reaches the macro on M9 alone, so each supply pin is
# rebuilt from its M9 shapes.
source $::env(FLOW_DIR)/supply_pins.tcl
rebuild_supply_pins M9

write_db $::env(TOP_DIR)/2_3_pdn.odb
