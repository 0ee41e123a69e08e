# Power grid: Metal1 rails, Metal5 straps across the rows and the SRAMs, TopMetal1 straps and pins
source flow/common.tcl
read_checkpoint

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid; TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins
# The Metal5 straps run midway between two Metal1 rails (3.78 um apart), so that the rails'
# via stacks up to TopMetal1 pass beside them.
add_pdn_stripe -grid core -layer Metal5 -width $::env(STRAP_METAL5_WIDTH) \
    -pitch $::env(STRAP_METAL5_PITCH) -offset [expr {7.5 * 3.78}]
# The TopMetal1 straps alternate VSS and VDD every half pitch, centred on the core so that
# neither end strap is cut by its edge.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_width [expr {[[[ord::get_db_block] getCoreArea] dx] / double($dbu)}]
set half_pitch [expr {$::env(STRAP_TOPMETAL1_PITCH) / 2.0}]
set span [expr {$half_pitch * floor(($core_width - 20.0) / $half_pitch)}]
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(STRAP_TOPMETAL1_WIDTH) \
    -pitch $::env(STRAP_TOPMETAL1_PITCH) -offset [expr {($core_width - $span) / 2.0}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid
# The SRAMs' supply pins (VDD!, VDDARRAY!, VSS!) run upright on Metal4, so Metal5 straps
# cross them and reach up to the TopMetal1 straps.
define_pdn_grid -name sram -macro -cells $::env(SRAM_MACROS) -voltage_domains CORE \
    -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $::env(STRAP_METAL5_WIDTH) -pitch 20.16 -offset 10.08
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

check_supply_connections
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_checkpoint
