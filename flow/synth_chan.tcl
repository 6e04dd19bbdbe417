# ============================================================================
# synth_chan.tcl
# Synthesis of the channel partition
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_synthesis_libraries
yosys read_slang --top mlse_chan {*}$::env(RTL_FILES) -y $project_dir/rtl --libext .sv

synthesize mlse_chan $::env(BUILD_DIR)
