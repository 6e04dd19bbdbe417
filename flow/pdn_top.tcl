# ============================================================================
# pdn_top.tcl
# Power grid of the top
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

# Rails and M5/M6 straps feed the top's own rows. M7 runs over everything and
# meets the partitions' M6 pins, and M8 and M9 carry power alone, with the
# block's supply pins on M9. Each partition draws about 46 mA, so M7 to M9
# are twice as dense as the rows need, to keep the drop at the partition
# pins inside the top's 1% share.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16  -pitch 5.4  -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 0.8   -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 0.8   -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays between M6 and M7 and between M8 and M9 break the
# cut spacing rules, so their cut pitch is set by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

define_pdn_grid -name partitions -macro -cells mlse_chan -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# The SRAM rails are horizontal M4 bars. An SRAM is only 8.36 um wide and
# draws about 6.6 mA, so it gets its own M5 straps at 1.08 um, which meet
# the core M6 straps above it.
define_pdn_grid -name srams -macro -cells {fakeregfile_128x64 fakeram_256x64} \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_power_grid -net VDD -error_file $out_dir/pdn_vdd.rpt
check_power_grid -net VSS -error_file $out_dir/pdn_vss.rpt
require_supply_connections

write_db $out_dir/3_pdn.odb
