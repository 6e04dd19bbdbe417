# ============================================================================
# vt_share.tcl
# SLVT share of cells over the whole design
# ============================================================================

proc stop {message} {
  puts "FAIL vt_share: $message"
  exit 1
}

foreach name {CHAN_DB TOP_DB SLVT_MAX_PCT} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
set slvt_limit $::env(SLVT_MAX_PCT)

proc open_block {path} {
  if {![file exists $path]} {
    stop "no database $path"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    stop "cannot read $path: $message"
  }
  set block [[$db getChip] getBlock]
  if {$block eq "NULL"} {
    stop "$path holds no block"
  }
  return $block
}

# ----------------------------------------------------------------------------
# Counting
# ----------------------------------------------------------------------------

# Macros, taps, fill and decap are not cells here: they are either blocks or
# physical-only masters (CORE WELLTAP, CORE SPACER, ENDCAP).
proc count_cells {block} {
  set counts {L 0 R 0 SL 0}
  set unknown {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} ||
        [string match ENDCAP* [$master getType]]} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
    } else {
      lappend unknown [$master getName]
    }
  }
  if {[llength $unknown]} {
    stop "[llength $unknown] cells of no known Vt in [$block getName], such as [lindex [lsort -unique $unknown] 0]"
  }
  return $counts
}

set chan [open_block $::env(CHAN_DB)]
set top  [open_block $::env(TOP_DB)]
set chan_name [$chan getName]

set copies 0
foreach inst [$top getInsts] {
  if {[[$inst getMaster] getName] eq $chan_name} {
    incr copies
  }
}
if {$copies == 0} {
  stop "[$top getName] instantiates no $chan_name"
}

set chan_counts [count_cells $chan]
set top_counts  [count_cells $top]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set rows [list \
  [list $chan_name $copies $chan_counts] \
  [list [$top getName] 1 $top_counts]]

set totals {L 0 R 0 SL 0}
puts [format "%-14s %6s %9s %9s %9s %9s %7s" Level Copies LVT RVT SLVT Cells SLVT%]
foreach row $rows {
  lassign $row name count counts
  set cells [tcl::mathop::+ {*}[dict values $counts]]
  puts [format "%-14s %6d %9d %9d %9d %9d %7.2f" $name $count \
          [dict get $counts L] [dict get $counts R] [dict get $counts SL] $cells \
          [expr {$cells ? 100.0 * [dict get $counts SL] / $cells : 0.0}]]
  foreach vt {L R SL} {
    dict incr totals $vt [expr {$count * [dict get $counts $vt]}]
  }
}
set total [tcl::mathop::+ {*}[dict values $totals]]
if {$total == 0} {
  stop "no cells counted"
}
set share [expr {100.0 * [dict get $totals SL] / $total}]
puts [format "%-14s %6s %9d %9d %9d %9d %7.2f" design "" \
        [dict get $totals L] [dict get $totals R] [dict get $totals SL] $total $share]

set detail [format "SLVT %.2f%% of %d cells (limit %s%%)" $share $total $slvt_limit]
if {$share > $slvt_limit} {
  puts "FAIL vt_share: $detail"
  exit 1
}
puts "PASS vt_share: $detail"
