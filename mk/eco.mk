# ============================================================================
# eco.mk
# Release 1.1 functional ECO on the routed release 1.0 top
# ============================================================================

# The released top stays as it is: its stages are never rerun from here.
# The patch is applied to a copy of rtl/ and tb/, which is synthesized with
# the release's own script, and the changed registers' cones are carried
# into the routed database.
ECO_DIR   := $(BUILD)/eco
ECO_SRC   := $(ECO_DIR)/src
ECO_TOP   := $(ECO_DIR)/top
ECO_CHAN  := $(ECO_DIR)/chan
ECO_PATCH := eco/release_1.1.patch

override ECO_PATCH_THREADS := 8
ECO_PATCH_SECONDS := 3600
ECO_PATCH_RUN = env BUILD_DIR=$(ECO_TOP) CHAN_DIR=$(ECO_CHAN) THREADS=$(ECO_PATCH_THREADS) \
                timeout $(ECO_PATCH_SECONDS) openroad -no_init -threads $(ECO_PATCH_THREADS) -exit

ECO_LEF := $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
           $(PLATFORM)/lef/fakeregfile_128x64.lef $(PLATFORM)/lef/fakeram_256x64.lef $(CHAN)/mlse_chan.lef

.PHONY: eco-source eco-synth eco-patch eco-route eco-final eco-bad

eco-source: $(ECO_DIR)/design.json
eco-synth:  $(ECO_DIR)/1_synth.v
eco-patch:  $(ECO_TOP)/7_patch.odb
eco-route:  $(ECO_TOP)/6_final.odb
eco-final:  $(ECO_TOP)/6_final.v $(ECO_TOP)/6_final.gds

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

$(ECO_DIR)/source.inputs: $(RTL) $(wildcard tb/*.sv) $(ECO_PATCH) flow/common.tcl flow/synth_top.tcl FORCE
	$(call hash_inputs)

$(ECO_SRC)/applied: $(ECO_DIR)/source.inputs
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/flow
	cp -r rtl tb $(ECO_SRC)/
	cp flow/common.tcl flow/synth_top.tcl $(ECO_SRC)/flow/
	patch -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $(ECO_PATCH)
	cp $< $@

$(ECO_DIR)/design.json: $(ECO_SRC)/applied design.json scripts/eco_design.py
	$(PYTHON_EXE) scripts/eco_design.py --design design.json --source $(ECO_SRC) \
	  --add-test +test=resets,start_sample_reset cfg_reset_start --out $@

# The release's synthesis script, run from the patched tree, so that its
# module search finds the patched RTL.
$(ECO_DIR)/1_synth.v.inputs: $(ECO_SRC)/applied FORCE
	$(call hash_inputs)

$(ECO_DIR)/1_synth.v: $(ECO_DIR)/1_synth.v.inputs
	$(call run_stage,$(ECO_DIR)/synth.log,env BUILD_DIR=$(ECO_DIR) \
	  RTL_FILES="$(ECO_SRC)/rtl/amakihi_pkg.sv $(ECO_SRC)/rtl/amakihi_top.sv" $(YOSYS) -c $(ECO_SRC)/flow/synth_top.tcl)

# ----------------------------------------------------------------------------
# Cones and the patch of the routed top
# ----------------------------------------------------------------------------

$(ECO_DIR)/patch.tcl.inputs: $(TOP)/1_synth.v $(ECO_DIR)/1_synth.v eco/registers.txt scripts/eco_cone.py $(ECO_LEF) FORCE
	$(call hash_inputs)

$(ECO_DIR)/patch.tcl $(ECO_DIR)/cone.rpt &: $(ECO_DIR)/patch.tcl.inputs
	$(PYTHON_EXE) scripts/eco_cone.py --old $(TOP)/1_synth.v --new $(ECO_DIR)/1_synth.v \
	  --registers eco/registers.txt --lef $(ECO_LEF) --out $(ECO_DIR)/patch.tcl --report $(ECO_DIR)/cone.rpt

# Every session of the ECO reads the partition's calibrated views.
ECO_CHAN_FILES := mlse_chan.lef 6_final.v 6_final.spef 6_final.gds scan_chains.rpt mlse_chan_latency_SS.txt

$(ECO_CHAN)/linked: $(addprefix $(CHAN)/,$(ECO_CHAN_FILES)) $(foreach corner,SS TT FF,$(CHAN)/views/mlse_chan_$(corner).lib)
	@mkdir -p $(ECO_CHAN)
	for file in $(ECO_CHAN_FILES); do ln -sfn $(abspath $(CHAN))/$$file $(ECO_CHAN)/$$file; done
	for corner in SS TT FF; do ln -sfn $(abspath $(CHAN))/views/mlse_chan_$$corner.lib $(ECO_CHAN)/mlse_chan_$$corner.lib; done
	touch $@

$(ECO_TOP)/7_patch.odb.inputs: $(TOP)/6_final.odb $(ECO_DIR)/patch.tcl $(ECO_CHAN)/linked flow/eco_patch.tcl $(SCAN) $(COMMON) FORCE
	$(call hash_inputs)

$(ECO_TOP)/7_patch.odb: $(ECO_TOP)/7_patch.odb.inputs
	$(call run_stage,$(ECO_TOP)/patch.log,env START_DB=$(TOP)/6_final.odb PATCH=$(ECO_DIR)/patch.tcl \
	  $(ECO_PATCH_RUN) flow/eco_patch.tcl)

$(ECO_TOP)/6_final.odb.inputs: $(ECO_TOP)/7_patch.odb flow/eco_patch_route.tcl constraints/amakihi_top_func.sdc $(COMMON) FORCE
	$(call hash_inputs)

$(ECO_TOP)/6_final.odb: $(ECO_TOP)/6_final.odb.inputs
	$(call run_stage,$(ECO_TOP)/patch_route.log,$(ECO_PATCH_RUN) flow/eco_patch_route.tcl)

$(ECO_TOP)/6_final.v.inputs: $(ECO_TOP)/6_final.odb flow/final.tcl $(TOP_SDC) $(COMMON) FORCE
	$(call hash_inputs)

$(ECO_TOP)/6_final.v $(ECO_TOP)/6_final.spef $(ECO_TOP)/6_final.def &: $(ECO_TOP)/6_final.v.inputs
	$(call run_stage,$(ECO_TOP)/final.log,env BUILD_DIR=$(ECO_TOP) CHAN_DIR=$(ECO_CHAN) DESIGN=amakihi_top \
	  THREADS=$(ECO_PATCH_THREADS) $(OPENROAD) flow/final.tcl)

$(ECO_TOP)/6_final.gds: $(ECO_TOP)/6_final.def $(CHAN)/6_final.gds $(CHAN)/mlse_chan.lef
	$(call stream_gds,$(ECO_TOP),amakihi_top,$(CHAN)/mlse_chan.lef $(CHAN)/6_final.gds)

# ----------------------------------------------------------------------------
# Cone extraction on a bad register list
# ----------------------------------------------------------------------------

# A list that leaves out the new quiet-time flops must be refused.
eco-bad: $(ECO_DIR)/1_synth.v $(TOP)/1_synth.v
	@mkdir -p $(ECO_DIR)/bad
	grep -v sample_quiet eco/registers.txt > $(ECO_DIR)/bad/registers.txt
	@if $(PYTHON_EXE) scripts/eco_cone.py --old $(TOP)/1_synth.v --new $(ECO_DIR)/1_synth.v \
	    --registers $(ECO_DIR)/bad/registers.txt --lef $(ECO_LEF) --out $(ECO_DIR)/bad/patch.tcl \
	    --report $(ECO_DIR)/bad/cone.rpt > $(ECO_DIR)/bad/cone.log 2>&1; then \
	  echo "FAIL eco-bad: the cone extraction took a list without the new registers"; exit 1; \
	fi
	@grep FAIL $(ECO_DIR)/bad/cone.log; echo "PASS eco-bad: the incomplete register list was refused"
