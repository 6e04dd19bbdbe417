# ============================================================================
# eco_drc.tcl
# The detailed router's rule check of the released top, as the ECO's baseline
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set_thread_count $::env(THREADS)

# The router's own rule check counts markers on the released top that
# sign-off's rule deck does not (390 on release 1.0, most of them
# end-of-line keep-outs at cell pins). The ECO's routes are judged by the
# markers that are not in this list, so that the router is never asked to
# repair the released wires.
read_db $::env(START_DB)
set_routing_layers -signal M2-M7 -clock M4-M7
drt::check_drc -output_file $::env(OUT)
if {![file exists $::env(OUT)]} {
  error "the rule check wrote no report"
}
puts "Baseline: [regexp -all {violation type:} [read_file $::env(OUT)]] markers in $::env(OUT)"
