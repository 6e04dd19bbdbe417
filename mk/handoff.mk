# ============================================================================
# handoff.mk
# Hand-off views and the Liberty model check
# ============================================================================

BUILD   ?= build
THREADS ?= 4

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR    ?= /tmp

PYTHON_EXE ?= python3

HANDOFF         ?= $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_SDC_DIR ?= $(BUILD)/handoff_sdc

CHAN_FINAL_NETLIST ?= $(BUILD)/chan/6_final.v
CHAN_FINAL_SPEF    ?= $(BUILD)/chan/6_final.spef
TOP_FINAL_NETLIST  ?= $(BUILD)/top/6_final.v
TOP_FINAL_SPEF     ?= $(BUILD)/top/6_final.spef

# ============================================================================
# Hand-off views
# ============================================================================

# Each level's files are copied from the routed build as they are. The flow's
# own rules are never run from here, so a missing view stops the target
# instead of starting a rebuild of the level. Whether the views are current
# is left to make signoff, which rebuilds both levels and the top's views
# first (a clean checkout's make signoff stopped here while it built no top
# views).

# handoff_sources LEVEL, DESIGN
handoff_sources = $(BUILD)/$(1)/6_final.gds $(BUILD)/$(1)/$(2).lef \
                  $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/$(1)/views/$(2)_$(corner).lib) \
                  $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/$(1)/$(2)_latency_$(corner).txt) \
                  $(BUILD)/$(1)/6_final.v $(BUILD)/$(1)/6_final.spef \
                  $(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SDC_DIR)/$(2)_$(mode)_$(corner).sdc)) $(BUILD)/$(1)/scan_chains.rpt

HANDOFF_SOURCES := $(call handoff_sources,chan,mlse_chan) $(call handoff_sources,top,amakihi_top)

# Supply pins of a LEF macro: per pin and layer the straps, their direction,
# width and pitch, and the span of their centres, in um.
define SUPPLY_AWK
/^MACRO /                      { macro = $$2 }
/^  PIN /                      { pin = $$2; supply = 0 }
/^  END /                      { pin = "" }
pin != "" && /USE (POWER|GROUND)/ { supply = 1; use[pin] = $$2; sub(/;/, "", use[pin]) }
pin != "" && supply && /^ *LAYER / { layer = $$2 }
pin != "" && supply && /^ *RECT / {
  key = pin SUBSEP layer
  if (!(key in count)) { keys[++order] = key }
  width = $$4 - $$2; height = $$5 - $$3
  vertical = height > width
  centre = vertical ? ($$2 + $$4) / 2 : ($$3 + $$5) / 2
  along = vertical ? height : width
  across = vertical ? width : height
  count[key]++
  direction[key] = vertical ? "vertical" : "horizontal"
  thickness[key] = across
  if (count[key] == 1 || centre < low[key])  { low[key] = centre }
  if (count[key] == 1 || centre > high[key]) { high[key] = centre }
  if (along > extent[key]) { extent[key] = along }
}
END {
  printf "Supply pins of %s, from its LEF (um)\n\n", macro
  printf "%-4s %-7s %-6s %6s  %-11s %7s %7s %9s %9s %9s\n", "Pin", "Use", "Layer", "Straps", "Direction", "Width", "Pitch", "First", "Last", "Length"
  for (item = 1; item <= order; item++) {
    key = keys[item]; split(key, part, SUBSEP)
    pitch = count[key] > 1 ? (high[key] - low[key]) / (count[key] - 1) : 0
    printf "%-4s %-7s %-6s %6d  %-11s %7.3f %7.3f %9.3f %9.3f %9.3f\n", part[1], use[part[1]], part[2], count[key], direction[key], thickness[key], pitch, low[key], high[key], extent[key]
  }
  if (!order) { exit 1 }
}
endef
export SUPPLY_AWK

# handoff_level LEVEL, DESIGN, EXTRA_SCAN_ARGUMENTS
define handoff_level
	@mkdir -p $(HANDOFF)/$(2)
	cp $(BUILD)/$(1)/6_final.gds $(HANDOFF)/$(2)/$(2).gds
	cp $(BUILD)/$(1)/6_final.v $(HANDOFF)/$(2)/$(2).v
	cp $(BUILD)/$(1)/6_final.spef $(HANDOFF)/$(2)/$(2).spef
	cp $(BUILD)/$(1)/$(2).lef $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/$(1)/views/$(2)_$(corner).lib) \
	   $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/$(1)/$(2)_latency_$(corner).txt) \
	   $(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SDC_DIR)/$(2)_$(mode)_$(corner).sdc)) $(HANDOFF)/$(2)/
	$(PYTHON_EXE) scripts/scan_listing.py --design $(2) --report $(BUILD)/$(1)/scan_chains.rpt $(3) \
	  --out $(HANDOFF)/$(2)/$(2)_scan.txt
	awk "$$SUPPLY_AWK" $(BUILD)/$(1)/$(2).lef > $(HANDOFF)/$(2)/$(2)_supply.txt \
	  || { echo "FAIL handoff: no supply pin in $(BUILD)/$(1)/$(2).lef"; exit 1; }
endef

# handoff-views copies the levels of $(BUILD) as they are. make handoff
# (mk/eco.mk) runs it on the release 1.1 top.
.PHONY: handoff-views

handoff-views: resolve-sdc-all
	@missing=0; \
	for file in $(HANDOFF_SOURCES); do \
	  if [ ! -s $$file ]; then echo "FAIL handoff: missing $$file"; missing=1; fi; \
	done; \
	exit $$missing
	rm -rf $(HANDOFF)
	$(call handoff_level,chan,mlse_chan,)
	$(call handoff_level,top,amakihi_top,--partition-report $(BUILD)/chan/scan_chains.rpt)
	@{ echo "# Hand-off views of amakihi_top and mlse_chan: path, size in bytes, sha256"; \
	   echo "# The kit has one RC corner, so each level's SPEF serves the SS, TT and FF timing corners."; \
	   echo "# Each SDC file holds the port delay references resolved on this build, one file per mode and corner."; \
	   cd $(HANDOFF) && find . -type f ! -name 'MANIFEST.txt*' -printf '%P\n' | LC_ALL=C sort | \
	   while read -r file; do \
	     printf '%-36s %11d  %s\n' "$$file" "$$(stat -c %s "$$file")" "$$(sha256sum "$$file" | cut -d' ' -f1)"; \
	   done; } > $(HANDOFF)/MANIFEST.txt.new
	@mv $(HANDOFF)/MANIFEST.txt.new $(HANDOFF)/MANIFEST.txt
	@echo "$(HANDOFF)/MANIFEST.txt: $$(grep -vc '^#' $(HANDOFF)/MANIFEST.txt) files"

# ============================================================================
# Liberty model against flat timing
# ============================================================================

# Half the 10 ps hold uncertainty, the smallest margin that any port keeps.
# A faithful model comes far inside it (Amakihi-BERT Integration Notes,
# section 6).
LIBERTY_TOLERANCE_PS := 5
LIBERTY_CORNERS      := SS FF

LIBERTY_REPORTS ?= $(BUILD)/checks/liberty

# A model session times a wrapper around one Liberty cell: about 10 s at
# one thread for the top. A flat session times the whole routed level: the
# top's took 23 min at four threads, with about three cores busy, and over
# 47 min at one, both on a busy machine. The tables do not depend on the
# thread count (the same table, byte for byte, at one and at four
# threads), so they run at one, for half the core-minutes of four, and
# several side by side in the slots that a sign-off leaves (a top session
# peaks near 3.2 GB).
LIBERTY_MODEL_THREADS := 1
LIBERTY_FLAT_THREADS  := 1
LIBERTY_STA      := sta -no_init -no_splash -threads $(LIBERTY_MODEL_THREADS) -exit
LIBERTY_FLAT_STA := sta -no_init -no_splash -threads $(LIBERTY_FLAT_THREADS) -exit

LIBERTY_FLAT_chan = CHAN_NETLIST=$(CHAN_FINAL_NETLIST) CHAN_SPEF=$(CHAN_FINAL_SPEF)
LIBERTY_FLAT_top  = CHAN_NETLIST=$(CHAN_FINAL_NETLIST) CHAN_SPEF=$(CHAN_FINAL_SPEF) \
                    TOP_NETLIST=$(TOP_FINAL_NETLIST) TOP_SPEF=$(TOP_FINAL_SPEF)

# liberty_session LEVEL, VIEW, CORNER, TABLE, ENVIRONMENT: one sta session
# that writes the port figures of one view to TABLE.
liberty_session = env VIEW=$(2) LEVEL=$(1) CORNER=$(3) TABLE=$(4) $(5) \
  $(LIBERTY_STA) scripts/liberty_check.tcl > $(basename $(4)).log 2>&1 \
  || { tail -n 20 $(basename $(4)).log; echo "FAIL liberty_check: the $(2) session of $(1) at $(3) stopped"; }

# liberty_compare LEVEL, DESIGN, CORNER, FLAT_TABLE, MODEL_TABLE, REPORT
liberty_compare = $(PYTHON_EXE) scripts/liberty_check.py compare --design $(2) --corner $(3) \
  --flat $(4) --model $(5) --tolerance-ps $(LIBERTY_TOLERANCE_PS) --report $(6)

# ============================================================================
# Flat port tables
# ============================================================================

# The flat level's figures at every port, one table a corner and operating
# point (LEVEL_DIR/ports/flat_POINT_CORNER.csv), each from a session of its
# own. A table needs the routed levels and nothing else, so a parallel make
# starts it as soon as they are written, beside the abstracts; the
# calibration reads the ideal, sdc and slow tables, and the Liberty check
# the ideal and weak ones at SS and FF. The table is written under another
# name and renamed when the session has passed, so a cut-off session leaves
# no table behind.
#
# The stamp hashes the content of the routed files that the rule names, so
# that it is the same whether or not they are prerequisites. They are,
# except in the make that a Liberty check starts for its tables
# (FLAT_TABLES_AS_BUILT=1): a check reads the build as it is and never
# starts a flow stage, also when it is run on the ECO's folder as the build,
# where it finds the tables that make signoff made for the ECO.
FLAT_PORT_TABLES := ideal_SS ideal_TT ideal_FF sdc_SS sdc_TT sdc_FF slow_SS slow_TT slow_FF weak_SS weak_FF
FLAT_PORT_INPUTS := scripts/liberty_check.tcl flow/common.tcl

# flat_port_tables LEVEL_DIR, TABLES
flat_port_tables = $(foreach table,$(2),$(1)/ports/flat_$(table).csv)

# flat_port_rules LEVEL_DIR, LEVEL, DESIGN, ROUTED_FILES, ENVIRONMENT
define flat_port_rules
$(addsuffix .inputs,$(call flat_port_tables,$(1),$(FLAT_PORT_TABLES))): $(1)/ports/flat_%.csv.inputs: \
    $(if $(FLAT_TABLES_AS_BUILT),,$(4)) constraints/$(3)_func.sdc $(FLAT_PORT_INPUTS) FORCE
	$$(call hash_files,$(4) constraints/$(3)_func.sdc $(FLAT_PORT_INPUTS),$(2) $$*)

$(call flat_port_tables,$(1),$(FLAT_PORT_TABLES)): $(1)/ports/flat_%.csv: $(1)/ports/flat_%.csv.inputs
	@rm -f $$@ $(1)/ports/part_$$*.csv $(1)/ports/part_$$*.slews.csv
	@echo "sta scripts/liberty_check.tcl, $(2) flat at $$(lastword $$(subst _, ,$$*)), $$(firstword $$(subst _, ,$$*)) point"
	@env VIEW=flat LEVEL=$(2) CORNER=$$(lastword $$(subst _, ,$$*)) POINT=$$(firstword $$(subst _, ,$$*)) \
	  TABLE=$(1)/ports/part_$$*.csv $(5) $$(LIBERTY_FLAT_STA) scripts/liberty_check.tcl > $(1)/ports/flat_$$*.log 2>&1 \
	  || { tail -n 20 $(1)/ports/flat_$$*.log; echo "FAIL liberty_check: the flat session of $(2) at $$* stopped"; exit 1; }
	@mv $(1)/ports/part_$$*.slews.csv $(1)/ports/flat_$$*.slews.csv
	@mv $(1)/ports/part_$$*.csv $$@
endef

$(eval $(call flat_port_rules,$(BUILD)/chan,chan,mlse_chan,$(CHAN_FINAL_NETLIST) $(CHAN_FINAL_SPEF),$(LIBERTY_FLAT_chan)))
$(eval $(call flat_port_rules,$(BUILD)/top,top,amakihi_top,$(CHAN_FINAL_NETLIST) $(CHAN_FINAL_SPEF) \
  $(TOP_FINAL_NETLIST) $(TOP_FINAL_SPEF),$(LIBERTY_FLAT_top)))

# liberty_tables TABLES: the Liberty check's own make for its tables
liberty_tables = $(MAKE) --no-print-directory FLAT_TABLES_AS_BUILT=1 $(1)

# ============================================================================
# Calibrated timing views
# ============================================================================

# The views that sign-off, the hand-off and a parent's abstract read are the
# models of flow/abstract.tcl calibrated to the flat timing of the routed
# level at its ports (scripts/calibrate_liberty.py, Amakihi-BERT Integration
# Notes, section 6). The top's flow stages read them too.
VIEW_CORNERS := SS TT FF

# calibrated_views LEVEL, DESIGN: the raw model timed at every corner and
# calibration point in parallel, then one calibration a corner against the
# flat port tables.
CALIBRATION_POINTS := ideal sdc slow
CALIBRATION_TABLES := $(foreach point,$(CALIBRATION_POINTS),$(foreach corner,$(VIEW_CORNERS),$(point)_$(corner)))

define calibrated_views
	@mkdir -p $(BUILD)/$(1)/views/calibration
	@rm -f $(BUILD)/$(1)/views/calibration/*.csv
	$(PYTHON_EXE) scripts/liberty_check.py wrapper --liberty $(BUILD)/$(1)/$(2)_SS.lib --cell $(2) \
	  --out $(BUILD)/$(1)/views/calibration/wrapper.v
	@for corner in $(VIEW_CORNERS); do \
	  for point in $(CALIBRATION_POINTS); do \
	    echo "sta scripts/liberty_check.tcl, $(1) raw model at $$corner, $$point point"; \
	    { $(call liberty_session,$(1),model,$$corner,$(BUILD)/$(1)/views/calibration/model_$${point}_$$corner.csv, \
	        POINT=$$point MODEL=$(BUILD)/$(1)/$(2)_$$corner.lib WRAPPER=$(BUILD)/$(1)/views/calibration/wrapper.v); } & \
	  done; \
	done; \
	wait
	@for corner in $(VIEW_CORNERS); do \
	  $(PYTHON_EXE) scripts/calibrate_liberty.py --liberty $(BUILD)/$(1)/$(2)_$$corner.lib --cell $(2) \
	    --flat-ideal $(BUILD)/$(1)/ports/flat_ideal_$$corner.csv \
	    --model-ideal $(BUILD)/$(1)/views/calibration/model_ideal_$$corner.csv \
	    $(foreach point,$(filter-out ideal,$(CALIBRATION_POINTS)),--driven $(point) \
	      $(BUILD)/$(1)/ports/flat_$(point)_$$corner.csv \
	      $(BUILD)/$(1)/views/calibration/model_$(point)_$$corner.csv \
	      $(BUILD)/$(1)/views/calibration/model_$(point)_$$corner.slews.csv) \
	    --sdc constraints/$(2)_func.sdc --out $(BUILD)/$(1)/views/$(2)_$$corner.lib || exit 1; \
	done
endef

CALIBRATION_SCRIPTS := scripts/liberty_check.tcl scripts/liberty_check.py scripts/calibrate_liberty.py flow/common.tcl

$(BUILD)/chan/views/mlse_chan.inputs: $(foreach corner,$(VIEW_CORNERS),$(BUILD)/chan/mlse_chan_$(corner).lib) \
    $(call flat_port_tables,$(BUILD)/chan,$(CALIBRATION_TABLES)) constraints/mlse_chan_func.sdc $(CALIBRATION_SCRIPTS) FORCE
	$(call hash_inputs)

$(foreach corner,$(VIEW_CORNERS),$(BUILD)/chan/views/mlse_chan_$(corner).lib) &: $(BUILD)/chan/views/mlse_chan.inputs
	$(call calibrated_views,chan,mlse_chan)

$(BUILD)/top/views/amakihi_top.inputs: $(foreach corner,$(VIEW_CORNERS),$(BUILD)/top/amakihi_top_$(corner).lib) \
    $(call flat_port_tables,$(BUILD)/top,$(CALIBRATION_TABLES)) constraints/amakihi_top_func.sdc $(CALIBRATION_SCRIPTS) FORCE
	$(call hash_inputs)

$(foreach corner,$(VIEW_CORNERS),$(BUILD)/top/views/amakihi_top_$(corner).lib) &: $(BUILD)/top/views/amakihi_top.inputs
	$(call calibrated_views,top,amakihi_top)

# liberty_level LEVEL, DESIGN: the calibrated view timed at every corner and
# point in parallel, and one comparison each against the flat port tables.
# The views are calibrated at the ideal point, which the check repeats; the
# weak point (a weaker driving cell and four times the output load,
# scripts/liberty_check.tcl) is not a calibration point, so it judges the
# tables' shape. Every comparison is made, and the target fails if any
# fails.
LIBERTY_POINTS := ideal weak
LIBERTY_TABLES := $(foreach point,$(LIBERTY_POINTS),$(foreach corner,$(LIBERTY_CORNERS),$(point)_$(corner)))

define liberty_level
	@mkdir -p $(LIBERTY_REPORTS)/$(1)
	@rm -f $(LIBERTY_REPORTS)/$(1)/*.csv $(LIBERTY_REPORTS)/$(1)/*.rpt
	$(PYTHON_EXE) scripts/liberty_check.py wrapper --liberty $(BUILD)/$(1)/views/$(2)_SS.lib --cell $(2) \
	  --out $(LIBERTY_REPORTS)/$(1)/wrapper.v
	@for corner in $(LIBERTY_CORNERS); do \
	  for point in $(LIBERTY_POINTS); do \
	    echo "sta scripts/liberty_check.tcl, $(1) model at $$corner, $$point inputs"; \
	    { $(call liberty_session,$(1),model,$$corner,$(LIBERTY_REPORTS)/$(1)/model_$${point}_$$corner.csv, \
	        POINT=$$point MODEL=$(BUILD)/$(1)/views/$(2)_$$corner.lib WRAPPER=$(LIBERTY_REPORTS)/$(1)/wrapper.v); } & \
	  done; \
	done; \
	wait
	@status=0; \
	for corner in $(LIBERTY_CORNERS); do \
	  for point in $(LIBERTY_POINTS); do \
	    $(call liberty_compare,$(1),$(2),$$corner/$$point,$(BUILD)/$(1)/ports/flat_$${point}_$$corner.csv, \
	      $(LIBERTY_REPORTS)/$(1)/model_$${point}_$$corner.csv,$(LIBERTY_REPORTS)/$(1)/liberty_$${point}_$$corner.rpt) \
	      || status=1; \
	  done; \
	done; \
	exit $$status
endef

.PHONY: check-liberty check-liberty-chan check-liberty-top check-liberty-bad

check-liberty:
	@failed=0; \
	for level in chan top; do \
	  $(MAKE) --no-print-directory check-liberty-$$level || failed=1; \
	done; \
	exit $$failed

check-liberty-chan:
	$(call liberty_tables,$(call flat_port_tables,$(BUILD)/chan,$(LIBERTY_TABLES)))
	$(call liberty_level,chan,mlse_chan)

check-liberty-top:
	$(call liberty_tables,$(call flat_port_tables,$(BUILD)/top,$(LIBERTY_TABLES)))
	$(call liberty_level,top,amakihi_top)

# The partition's SS model with the clock to output of dr_valid scaled by
# 1.5, about 180 ps late. The check must name that arc with a difference of
# 100 ps or more, which no figure of the real model comes near.
LIBERTY_BAD := $(LIBERTY_REPORTS)/bad

check-liberty-bad:
	@mkdir -p $(LIBERTY_BAD)
	@rm -f $(LIBERTY_BAD)/*.csv
	$(PYTHON_EXE) scripts/liberty_check.py damage --liberty $(BUILD)/chan/views/mlse_chan_SS.lib --pin dr_valid \
	  --timing-type rising_edge --scale 1.5 --out $(LIBERTY_BAD)/mlse_chan_SS.lib
	$(PYTHON_EXE) scripts/liberty_check.py wrapper --liberty $(LIBERTY_BAD)/mlse_chan_SS.lib --cell mlse_chan \
	  --out $(LIBERTY_BAD)/wrapper.v
	@{ $(call liberty_session,chan,flat,SS,$(LIBERTY_BAD)/flat_SS.csv,$(LIBERTY_FLAT_chan)); } & \
	{ $(call liberty_session,chan,model,SS,$(LIBERTY_BAD)/model_SS.csv, \
	    MODEL=$(LIBERTY_BAD)/mlse_chan_SS.lib WRAPPER=$(LIBERTY_BAD)/wrapper.v); } & \
	wait
	@if $(call liberty_compare,chan,mlse_chan,SS,$(LIBERTY_BAD)/flat_SS.csv,$(LIBERTY_BAD)/model_SS.csv, \
	      $(LIBERTY_BAD)/liberty_SS.rpt) > $(LIBERTY_BAD)/compare.log 2>&1; then \
	  echo "FAIL liberty_check: the damaged model passed, see $(LIBERTY_BAD)/compare.log"; exit 1; \
	fi; \
	if ! grep -E '^FAIL  dr_valid clock to output, late (rise|fall) on core_clk: .*difference \+[0-9]{3,}\.' \
	     $(LIBERTY_BAD)/liberty_SS.rpt; then \
	  echo "FAIL liberty_check: the damaged model failed, but not on the dr_valid arc, see $(LIBERTY_BAD)/compare.log"; exit 1; \
	fi; \
	echo "PASS liberty_check_bad: the damaged dr_valid arc was rejected"
