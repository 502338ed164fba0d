# Engine power grid

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, with the block's supply pins on TopMetal1
# Metal5 stays out of the core grid: its stripes there blocked the rails' via stacks to
# TopMetal1 and left rows unconnected (PDN-0179).
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 50.4 -offset 25.2
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Memories
# Their supply pins run upright on Metal4, so Metal5 stripes cross them every 20 um and
# reach each of VDD!, VDDARRAY! and VSS! several times.
define_pdn_grid -name memories -macro -voltage_domains CORE -grid_over_boundary \
  -cells {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
add_pdn_stripe -grid memories -layer Metal5 -width 2.2 -pitch 20.16 -offset 5.04
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
