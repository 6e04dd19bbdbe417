# ============================================================================
# eco_finish.tcl
# Last checks of the routed ECO
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_markers.tcl]

set out_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_db $out_dir/8_route.odb
set_routing_layers -signal M2-M7 -clock M4-M7

# The rounds checked the window of the nets that they routed. Here the
# router's rule check runs over the whole top, and a marker between two
# objects that the released top does not have (START_DRC) fails the stage.
set report $out_dir/9_check_drc.rpt
file delete -force $report
drt::check_drc -output_file $report
set markers [read_markers $report]
set new {}
set same_net {}
foreach marker [new_markers $markers [read_markers $::env(START_DRC)]] {
  if {[same_net_marker $marker]} {
    lappend same_net $marker
  } else {
    lappend new $marker
  }
}
write_markers $out_dir/9_new_drc.rpt $new
write_markers $out_dir/9_same_net_drc.rpt $same_net
puts "Rule check of the whole top: [llength $markers] markers; not on the released top: [llength $new] between\
      two objects, [llength $same_net] within one net (9_same_net_drc.rpt, judged by sign-off's rule deck)"
if {[llength $new]} {
  error "[llength $new] new rule check markers between two objects, see $out_dir/9_new_drc.rpt"
}

check_antennas -report_file $out_dir/9_antennas.rpt
connect_supplies
check_placement -verbose
require_supply_connections
write_db $out_dir/6_final.odb
