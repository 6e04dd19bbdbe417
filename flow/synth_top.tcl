# ============================================================================
# synth_top.tcl
# Synthesis of the top with the partitions as black boxes
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_synthesis_libraries

# The partitions are hardened apart, so only their ports are read here.
yosys read_slang --top amakihi_top {*}$::env(RTL_FILES) -y $project_dir/rtl --libext .sv \
  --blackboxed-module mlse_chan

# The reader gives each black-box instance a stray parameter (a generate
# variable of the partition), which its hardened view does not have.
set partition_cells [yosys tee -q -s result.string dump t:mlse_chan]
foreach {match name} [regexp -all -inline {parameter \\(\S+)} $partition_cells] {
  yosys setparam -unset $name t:mlse_chan
}

synthesize amakihi_top $::env(BUILD_DIR)
