# ============================================================================
# scan_stitch.tcl
# Chain stitching on a copy of a placed database
# ============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]
source $flow_dir/scan.tcl

set level   $::env(LEVEL)
set out_dir $::env(OUT_DIR)

read_db $::env(DB)
if {$level eq "top"} {
  read_timing_views [list $::env(CHAN_LIB)]
} else {
  read_timing_views
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

replace_scan_flops scan_en

# LEAVE_OUT=1 drops the first flop of the first stripe from its chain, which
# the check inside stitch_scan_chains must refuse.
if {[info exists ::env(LEAVE_OUT)] && $::env(LEAVE_OUT)} {
  rename order_scan_stripe order_every_flop
  proc order_scan_stripe {args} {
    set order [order_every_flop {*}$args]
    if {![info exists ::left_out]} {
      set ::left_out [[lindex $order 0 2] getName]
      puts "Leaving $::left_out out of its chain"
      set order [lrange $order 1 end]
    }
    return $order
  }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set start [clock milliseconds]
stitch_scan_chains $out_dir/scan_chains.rpt
puts [format "Stitching took %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_db $out_dir/4_place.odb
write_verilog -remove_cells $physical $out_dir/6_final.v
