# Power grid
# Metal1 rails under the cells, TopMetal1 straps that are also the block's
# supply pins, and Metal5 straps across each macro to reach its Metal4 supply
# pins. TopMetal2 is left to the chip.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Cell grid
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# Macro grid
# VDDARRAY pins cover only the array part of a macro, 18.9 um of a 64x64, so
# the pitch leaves a whole VDD strap over that part in either orientation.
define_pdn_grid -name macro_grid -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE
add_pdn_stripe -grid macro_grid -layer Metal5 -width 1.6 -spacing 1.6 -pitch 15.0 -offset 3.0
add_pdn_connect -grid macro_grid -layers {Metal4 Metal5}
add_pdn_connect -grid macro_grid -layers {Metal5 TopMetal1}
