# ============================================================================
# resolve_sdc.tcl
# Port delay references written out as literal values
# ============================================================================

source [file join [file dirname [info script]] routed_level.tcl]

set sdc $::env(SDC)
set out $::env(OUT)
require_file $sdc

# ----------------------------------------------------------------------------
# Calls to resolve
# ----------------------------------------------------------------------------

# Only the form 'set NAME [at_mean_arrival CLOCK]' on a line of its own is
# resolved. Any other use of the sign-off helper stops the run, because its
# value would be left in the file unresolved.
set helper_line {^\s*source\s+/opt/signoff/sdc\.tcl\s*$}
set call_line   {^(\s*set\s+([A-Za-z_]\w*)\s+)\[at_mean_arrival\s+(\S+)\]\s*$}
set sdc_lines [split [read_file $sdc] "\n"]
set names {}
set helper_count 0
foreach line $sdc_lines {
  if {[regexp $helper_line $line]} {
    incr helper_count
  } elseif {[regexp $call_line $line -> prefix name clock]} {
    lappend names $name
  } elseif {[regexp {/opt/signoff|at_mean_arrival|mean_clock_arrival|clock_arrival::} $line]} {
    error "$sdc: cannot resolve '[string trim $line]'"
  }
}
if {$helper_count != 1 || ![llength $names]} {
  error "$sdc: expected one source of the sign-off helper and at least one at_mean_arrival call"
}
foreach name $names {
  set assignments [lsearch -all -regexp $sdc_lines "^\\s*set\\s+$name\\s"]
  if {[llength $assignments] != 1} {
    error "$sdc: $name is set [llength $assignments] times, so its value after the read is not that of the call"
  }
}

# ----------------------------------------------------------------------------
# Project constraints
# ----------------------------------------------------------------------------

read_constraints $sdc

# ----------------------------------------------------------------------------
# Values
# ----------------------------------------------------------------------------

# Clock gates between a clock pin and its port, found by walking back
# through the single-input cells of the tree
proc clock_gates_ahead {pin} {
  set gates {}
  for {set depth 0} {$depth < 1000} {incr depth} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      return $gates
    }
    set cell [get_cells -of_objects $driver]
    if {[string match ICG* [get_property $cell ref_name]]} {
      lappend gates [get_full_name $cell]
      set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    } else {
      set inputs [get_pins -of_objects $cell -filter "direction == input"]
      if {[llength $inputs] != 1} {
        return $gates
      }
      set pin $inputs
    }
  }
  error "no clock source found behind [get_full_name $pin]"
}

# A reference pin is returned as a timer object and is written by its full
# name, which set_input_delay and set_output_delay look up exactly. The name
# is read back to prove that it finds the same pin. A value without a
# reference pin counts from the ideal clock edge, which on a routed level
# means that the clock reached no register, so it stops the run.
set resolved {}
set gated {}
foreach name $names {
  set value [set ::$name]
  if {[llength $value] == 4 && [lindex $value 0] eq "-clock" && [lindex $value 2] eq "-reference_pin"} {
    set clock [lindex $value 1]
    set pin [lindex $value 3]
    set pin_name [get_full_name $pin]
    if {[sta::get_port_pin_error reference_pin $pin_name] ne $pin} {
      error "$name: the pin name $pin_name does not find the pin that at_mean_arrival chose"
    }
    set text [list -clock $clock -reference_pin $pin_name]
    set gates [clock_gates_ahead $pin]
    if {[llength $gates]} {
      dict set gated $name $gates
    }
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    puts [format "INFO  %s: %s at %s, arrival %.3f to %.3f ps, mean of the registers %.3f ps, behind %s" \
            $name $clock $pin_name $early $late [mean_clock_arrival $clock] \
            [expr {[llength $gates] ? [join $gates ", "] : "no clock gate"}]]
  } else {
    error "$name: unexpected value '$value' from at_mean_arrival"
  }
  dict set resolved $name $text
}

# ----------------------------------------------------------------------------
# Resolved file
# ----------------------------------------------------------------------------

proc source_line {label path} {
  set hash [lindex [exec sha256sum $path] 0]
  return [format "# %-11s %s  sha256 %s" $label $path $hash]
}

set header [list "# Resolved by scripts/resolve_sdc.tcl from [file tail $sdc] on the routed $design at $corner"]
lappend header [source_line netlist $netlist]
lappend header [source_line parasitics $spef]
foreach lef $abstracts {
  lappend header [source_line abstract $lef]
}
foreach lib $partitions {
  lappend header [source_line timing $lib]
}

# In shift the SDC holds scan_en at 1, and a timer with the kit's ICG view
# then passes no clock to a reference pin behind a gate. The port delays
# that refer to it are dropped without a warning, so the file says so.
if {$mode eq "shift"} {
  dict for {name gates} $gated {
    lappend header "# The reference pin of $name lies behind [join $gates {, }], and a timer whose ICG view"
    lappend header "# passes no clock with SE at 1 drops its port delays silently. Hold every ICG SE pin at 0"
    lappend header "# before this file is read."
  }
}

# Each new line is read back in a safe interpreter, which must give the
# value exactly, so that no name can break the braces.
set reader [interp create -safe]
set body {}
foreach line $sdc_lines {
  if {[regexp $helper_line $line]} continue
  if {[regexp $call_line $line -> prefix name clock]} {
    set text [dict get $resolved $name]
    set line "$prefix\{$text\}"
    if {[catch {$reader eval $line} value] || $value ne $text} {
      error "$name: the line '$line' does not read back as '$text'"
    }
  }
  lappend body $line
}
interp delete $reader

file mkdir [file dirname $out]
write_file $out.new [join [concat $header $body] "\n"]
file rename -force $out.new $out
puts "INFO  wrote $out with [llength $names] resolved values"
