# supply nets, SRAM array supply on VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, TopMetal1 straps are the block's supply pins
# Metal5 straps run over the SRAMs only, because over the rows they would cut off the via stacks of the rails
# beneath them
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_topmetal1_width -pitch $strap_topmetal1_pitch \
    -offset $strap_topmetal1_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# upright SRAMs, Metal5 straps across their Metal4 supply pins
define_pdn_grid -name sram_upright -macro -orient {R0 MX} -cells [list $pulse_buffer_master $prototype_master]
add_pdn_stripe -grid sram_upright -layer Metal5 -width $strap_metal5_width -pitch $strap_metal5_pitch \
    -offset $strap_metal5_offset
add_pdn_connect -grid sram_upright -layers {Metal4 Metal5}
add_pdn_connect -grid sram_upright -layers {Metal5 TopMetal1}

# the turned delay line has horizontal Metal4 supply pins, joined from the TopMetal1 straps through Metal5
define_pdn_grid -name sram_turned -macro -orient {R90 R270 MXR90 MYR90} -cells $pulse_buffer_master
add_pdn_connect -grid sram_turned -layers {Metal4 TopMetal1}

pdngen
