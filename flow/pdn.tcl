# Power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails fed by TopMetal1 straps, sparse Metal5 straps on TopMetal1
# The block's supply pins are the TopMetal1 straps. TopMetal2 is left to the chip. The Metal1
# rails are fed from TopMetal1 by via stacks, since joining Metal5 to the parallel rails stopped
# the grid (PDN-0179). The Metal5 straps join TopMetal1 only. Each lies in the middle of a row,
# VDD and VSS four rows apart, clear of the rails' via stacks. At 2 um wide they came too near
# the stacks' Metal5 pads, and the rails beside them lost every connection (PDN-0178); 1.2 um
# still takes a TopVia1. A pitch of 151.2 um takes about 2% of the Metal5 tracks, which the signal
# routes need, since Metal5 is the one layer that crosses the macros.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.2 -pitch 151.2 -offset 1.29 -spacing 13.92
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -spacing 35.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid
# The macros' VDD!, VDDARRAY! and VSS! pins run upright on Metal4 over the full height, VDD! only
# in a 39 um band at the pin edge. A 20 um strap pitch puts at least one strap of each net
# across that band in either orientation.
define_pdn_grid -name sram -macro -cells $::env(SRAM_MASTER) -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 4.0 -spacing 8.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
