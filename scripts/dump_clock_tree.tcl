# ============================================================================
# dump_clock_tree.tcl
# Clock tree connections and macro boxes as text
# ============================================================================

read_db $::env(DB)
set block [ord::get_db_block]
set units [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set out [open $::env(OUT) w]

# ----------------------------------------------------------------------------
# Die and macros
# ----------------------------------------------------------------------------

set die [$block getDieArea]
puts $out [format "die %.3f %.3f %.3f %.3f" \
  [expr {[$die xMin] / $units}] [expr {[$die yMin] / $units}] \
  [expr {[$die xMax] / $units}] [expr {[$die yMax] / $units}]]

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  puts $out [format "macro %s %.3f %.3f %.3f %.3f" [$inst getName] \
    [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
    [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
}

# ----------------------------------------------------------------------------
# Clock network from the ports
# ----------------------------------------------------------------------------

# Buffers, delay cells and inverters pass the clock from their one input, clock gates only
# from CLK to GCLK. Every other load ends the walk.
proc next_net {iterm} {
  set inst   [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin    [[$iterm getMTerm] getName]
  if {[string match ICG* $master]} {
    return [expr {$pin eq "CLK" ? [[$inst findITerm GCLK] getNet] : "NULL"}]
  }
  if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
    return NULL
  }
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal]} {
      return [$output getNet]
    }
  }
  return NULL
}

proc kind_of {name} {
  switch -glob -- $name {
    clk_trunk*  -
    clk_branch* { return trunk }
    clkspine_*  { return spine }
    clkarm_*    { return arm }
    clkbranch_* -
    clkpad_*    { return branch }
    default     { return local }
  }
}

# A partition has core_clk alone, so missing ports are skipped.
set pending {}
foreach port {core_clk cfg_clk tb_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm ne "NULL"} {
    lappend pending [$bterm getNet]
  }
}
if {[llength $pending] == 0} {
  error "no clock port in [$block getName]"
}

set connections 0
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [info exists visited([$net getName])]} {
    continue
  }
  set visited([$net getName]) 1

  # Driver is either the port itself or one output pin
  set driver ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lassign [$bterm getFirstPinLocation] found x y
      set driver [list [expr {[$bterm getName] eq "core_clk" ? "trunk" : "local"}] $x $y]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      set driver [list [kind_of [[$iterm getInst] getName]] $x $y]
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign $driver kind driver_x driver_y

  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    puts $out [format "%-6s %.3f %.3f %.3f %.3f" $kind \
      [expr {$driver_x / $units}] [expr {$driver_y / $units}] \
      [expr {$x / $units}] [expr {$y / $units}]]
    incr connections
    lappend pending [next_net $iterm]
  }
}
close $out
puts "dump_clock_tree: $connections connections from [array size visited] nets"
