# ============================================================================
# boundary_hold.mk
# Boundary hold margin of the top against sign-off
# ============================================================================

BUILD         ?= build
CHECK_THREADS ?= 2

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR    ?= /tmp

# The stage that is judged, and the partition views that its flow session
# reads. The bad twin reads the models as written, as the flow did before
# release 1.2.
BOUNDARY_STAGE  ?= 5_groute
BOUNDARY_VIEWS  ?= $(BUILD)/chan/views
BOUNDARY_DIR    ?= $(BUILD)/checks/boundary_hold
BOUNDARY_MODES  ?= func shift
BOUNDARY_CORNERS := SS FF

BOUNDARY_OPENROAD := openroad -no_init -threads $(CHECK_THREADS) -exit
BOUNDARY_STA      := sta -no_init -no_splash -threads $(CHECK_THREADS) -exit

.PHONY: top-boundary-hold top-boundary-hold-bad

# boundary_flow DIR, VIEWS: the flow's session on the stage's database,
# which also writes the netlist and parasitics that the references read.
define boundary_flow
	@mkdir -p $(1)
	env KIND=flow DB=$(BUILD)/top/$(BOUNDARY_STAGE).odb CHAN_VIEWS=$(2) SPEF=$(1)/top.spef NETLIST=$(1)/top.v \
	  TABLE=$(1)/flow.csv $(BOUNDARY_OPENROAD) scripts/boundary_hold.tcl > $(1)/flow.log 2>&1 \
	  || { tail -n 20 $(1)/flow.log; echo "FAIL  boundary_hold: the flow session stopped"; exit 1; }
endef

# boundary_compare FLOW_DIR, REFERENCE_DIR
define boundary_compare
	python3 scripts/boundary_hold.py --flow $(1)/flow.csv \
	  --reference $(foreach mode,$(BOUNDARY_MODES),$(foreach corner,$(BOUNDARY_CORNERS),$(2)/view_$(mode)_$(corner).csv $(2)/flat_$(mode)_$(corner).csv)) \
	  --eco flow/eco.tcl --common flow/common.tcl | tee $(1)/boundary_hold.rpt
endef

# One view and one flat session for each mode and corner, one at a time,
# on the flow session's netlist and parasitics. A session that stops fails
# the check.
top-boundary-hold:
	$(call boundary_flow,$(BOUNDARY_DIR),$(BOUNDARY_VIEWS))
	@for mode in $(BOUNDARY_MODES); do \
	  for corner in $(BOUNDARY_CORNERS); do \
	    echo "boundary_hold.tcl view and flat, $$mode $$corner"; \
	    env KIND=view MODE=$$mode CORNER=$$corner TOP_NETLIST=$(BOUNDARY_DIR)/top.v TOP_SPEF=$(BOUNDARY_DIR)/top.spef \
	      CHAN_LEF=$(BUILD)/chan/mlse_chan.lef CHAN_LIBERTY=$(BUILD)/chan/views/mlse_chan_$$corner.lib \
	      TABLE=$(BOUNDARY_DIR)/view_$${mode}_$$corner.csv $(BOUNDARY_OPENROAD) scripts/boundary_hold.tcl \
	      > $(BOUNDARY_DIR)/view_$${mode}_$$corner.log 2>&1 \
	      || { tail -n 20 $(BOUNDARY_DIR)/view_$${mode}_$$corner.log; echo "FAIL  boundary_hold: view session $$mode $$corner stopped"; exit 1; }; \
	    env KIND=flat MODE=$$mode CORNER=$$corner TOP_NETLIST=$(BOUNDARY_DIR)/top.v TOP_SPEF=$(BOUNDARY_DIR)/top.spef \
	      CHAN_NETLIST=$(BUILD)/chan/6_final.v CHAN_SPEF=$(BUILD)/chan/6_final.spef \
	      TABLE=$(BOUNDARY_DIR)/flat_$${mode}_$$corner.csv $(BOUNDARY_STA) scripts/boundary_hold.tcl \
	      > $(BOUNDARY_DIR)/flat_$${mode}_$$corner.log 2>&1 \
	      || { tail -n 20 $(BOUNDARY_DIR)/flat_$${mode}_$$corner.log; echo "FAIL  boundary_hold: flat session $$mode $$corner stopped"; exit 1; }; \
	  done; \
	done
	$(call boundary_compare,$(BOUNDARY_DIR),$(BOUNDARY_DIR))

# The models as written are optimistic at the partition pins, so a flow
# session that reads them must need more than the derived margin against
# the references of make top-boundary-hold.
top-boundary-hold-bad:
	$(call boundary_flow,$(BOUNDARY_DIR)_bad,$(BUILD)/chan)
	@if { $(call boundary_compare,$(BOUNDARY_DIR)_bad,$(BOUNDARY_DIR)); } > $(BOUNDARY_DIR)_bad/compare.log 2>&1; then \
	  cat $(BOUNDARY_DIR)_bad/compare.log; \
	  echo "FAIL  top-boundary-hold-bad: the check passed a flow session on the models as written"; exit 1; \
	elif ! grep -q '^FAIL  boundary_hold: declared margin' $(BOUNDARY_DIR)_bad/compare.log; then \
	  tail -n 20 $(BOUNDARY_DIR)_bad/compare.log; \
	  echo "FAIL  top-boundary-hold-bad: the check failed, but not on the margin"; exit 1; \
	else \
	  grep -E '^(INFO  largest|INFO  required|FAIL)' $(BOUNDARY_DIR)_bad/compare.log; \
	  echo "PASS  top-boundary-hold-bad: the models as written need more than the declared margin"; \
	fi
