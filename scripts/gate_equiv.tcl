# ============================================================================
# gate_equiv.tcl
# Yosys proof of one gated module against its base
# ============================================================================

set top     $::env(TOP)
set sources $::env(SOURCES)
set words   $::env(WORDS)

# ----------------------------------------------------------------------------
# Both versions
# ----------------------------------------------------------------------------

# The gated module's test enable is held at 0, as in func.
yosys read_slang --top ${top}_base --top $top {*}$sources
yosys proc
yosys memory -nomap
yosys memory_map
yosys delete -port $top/test_enable
yosys cd $top
yosys connect -set test_enable 1'b0
yosys cd ..
yosys setattr -mod -unset top
yosys flatten -nocleanup
yosys opt_clean

# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------

# The base keeps the three store words of each engine as a memory, mapped to
# registers named store[k]. They take the gated registers' names, so that the
# two are paired.
yosys tee -q -o $words select -list ${top}_base/w:*store*
set renamed 0
yosys cd ${top}_base
set channel [open $words]
foreach line [split [read $channel] "\n"] {
  if {[regexp {/g_engine\[(\d+)\]\.store\[(\d+)\]$} $line -> engine word]} {
    yosys rename "g_engine\[$engine\].store\[$word\]" "g_engine\[$engine\].g_entry\[$word\].stored"
    incr renamed
  }
}
close $channel
yosys cd ..
puts "store words renamed: $renamed"

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

# clk2fflogic turns each gated clock into logic on one global clock, with the
# ICG latch open while clk is low. Every pair of equally named signals, the
# outputs among them, is then proved equal by induction over four steps.
yosys clk2fflogic
yosys opt -fast
yosys equiv_make ${top}_base $top equiv
yosys hierarchy -top equiv
yosys equiv_simple -seq 4
yosys equiv_induct -seq 4
yosys equiv_status -assert
