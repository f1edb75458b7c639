# ============================================================================
#  pdn.tcl    Core and SRAM power grid on met4 and met5
# ============================================================================

# Supply connections
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, with the met5 strap ends as the block supply pins
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer met4 -width $::env(STRAP_WIDTH) \
    -pitch $::env(MET4_PITCH) -offset [expr {$::env(MET4_PITCH) / 2}]
add_pdn_stripe -grid core -layer met5 -width $::env(STRAP_WIDTH) \
    -pitch $::env(MET5_PITCH) -offset [expr {$::env(MET5_PITCH) / 2}]
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM grid: the core met5 straps cross each macro's met4 supply pins
define_pdn_grid -name sram -macro -cells {sky130_sram_.*} -voltage_domains CORE \
    -halo $::env(MACRO_HALO) -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
