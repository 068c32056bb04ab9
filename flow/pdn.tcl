# ----------------------------------------------------------------------------
# pdn.tcl : power grid from the rails to the M9 pins
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width $::env(PDN_RAIL_WIDTH) \
    -pitch $::env(PDN_RAIL_PITCH) -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $::env(PDN_RAIL_WIDTH) \
    -pitch $::env(PDN_RAIL_PITCH) -offset 0 -followpins

foreach layer {M5 M8 M9} {
    add_pdn_stripe -grid core -layer $layer \
        -width   $::env(PDN_${layer}_WIDTH) \
        -spacing $::env(PDN_${layer}_SPACING) \
        -pitch   $::env(PDN_${layer}_PITCH) \
        -offset  $::env(PDN_${layer}_OFFSET)
}

# The default via arrays of the stack through M6 and M7, and of M8 to M9,
# break the cut spacing of the deck, so both get a wider cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $::env(PDN_CUT_PITCH_M5_M8)
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $::env(PDN_CUT_PITCH_M8_M9)

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# The M5 straps cross each macro's M4 supply bars.
set halo $::env(PDN_MACRO_HALO)
define_pdn_grid -name sram -macro -cells $::env(MACRO_MASTER) \
    -halo [list $halo $halo $halo $halo] -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(ODB_OUT)
