# ============================================================================
# dump_placement.tcl
# Instance boxes of a database as text for pictures
# ============================================================================

read_db $::env(DB)
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set out [open $::env(OUT) w]

set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match "TAPCELL*" [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  puts $out "[$inst getName] [$master getType] [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]"
}
close $out
exit
