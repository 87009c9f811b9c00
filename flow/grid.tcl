source $::env(FLOW_DIR)/load.tcl
read_checkpoint 2_floorplan

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Metal1 rails are fed straight from the TopMetal1 straps, which also carry the block's supply
# pins. TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.2 -spacing 3.2 -pitch 75.6 -offset 12.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# sram grid
# Metal5 straps cross the Metal4 supply pins of every SRAM and join them to the TopMetal1
# straps. They are kept to the SRAMs because Metal5 is the only signal layer across them.
define_pdn_grid -name sram -macro -cells $::env(SRAM_MACROS) -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -spacing 2.2 -pitch 30.24 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

check_supplies fixed
write_checkpoint 3_grid
