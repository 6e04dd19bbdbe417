# ============================================================================
# pdn_chan.tcl
# Power grid of the partition
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set out_dir $::env(BUILD_DIR)

read_db $out_dir/2_floorplan.odb

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# M6 straps are the partition's supply pins. The top reaches them from its
# M7 straps, so no ring is drawn.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Sample store
# ----------------------------------------------------------------------------

# The SRAM rails are horizontal M4 bars, which the core M5 straps cross.
define_pdn_grid -name store -macro -cells fakeregfile_128x64 -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid store -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_power_grid -net VDD -error_file $out_dir/pdn_vdd.rpt
check_power_grid -net VSS -error_file $out_dir/pdn_vss.rpt
require_supply_connections

write_db $out_dir/3_pdn.odb
