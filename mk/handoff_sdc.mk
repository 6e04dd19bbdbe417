# ============================================================================
# handoff_sdc.mk
# Hand-off constraints with resolved port delay references
# ============================================================================

BUILD ?= build

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR    ?= /tmp

PYTHON_EXE ?= python3

# Routed levels that are read, and the folder that every output goes to
HANDOFF_SDC_CHAN    ?= $(BUILD)/chan
HANDOFF_SDC_TOP     ?= $(BUILD)/top
HANDOFF_SDC_DIR     ?= $(BUILD)/handoff_sdc
HANDOFF_SDC_REPORTS ?= $(HANDOFF_SDC_DIR)/checks

HANDOFF_SDC_LEVELS  := chan:mlse_chan top:amakihi_top
HANDOFF_SDC_MODES   := func shift
HANDOFF_SDC_CORNERS := SS TT FF
# LEVEL-MODE, for the targets of each (handoff_sdc_rules, below)
HANDOFF_SDC_PAIRS := $(foreach level,$(HANDOFF_SDC_LEVELS),$(foreach mode,$(HANDOFF_SDC_MODES),$(firstword $(subst :, ,$(level)))-$(mode)))

# One generator at two threads, or two check sessions side by side at one.
# In a parallel make each holds its job slots through scripts/cores.sh, and
# each check session takes one beside the recipe's own. A session that runs
# past its bound fails.
CORES ?= bash scripts/cores.sh

HANDOFF_SDC_THREADS := 2
HANDOFF_SDC_SECONDS := 1800
HANDOFF_SDC_RESOLVE := $(CORES) $(HANDOFF_SDC_THREADS) timeout $(HANDOFF_SDC_SECONDS) \
                       openroad -no_init -threads $(HANDOFF_SDC_THREADS) -exit
HANDOFF_SDC_SESSION := $(CORES) --parallel 1 timeout $(HANDOFF_SDC_SECONDS) openroad -no_init -threads 1 -exit

# Every session gets the files of both levels and reads those of its own
HANDOFF_SDC_INPUTS = CHAN_NETLIST=$(HANDOFF_SDC_CHAN)/6_final.v CHAN_SPEF=$(HANDOFF_SDC_CHAN)/6_final.spef \
                     CHAN_LEF=$(HANDOFF_SDC_CHAN)/mlse_chan.lef \
                     TOP_NETLIST=$(HANDOFF_SDC_TOP)/6_final.v TOP_SPEF=$(HANDOFF_SDC_TOP)/6_final.spef

# ----------------------------------------------------------------------------
# Resolved constraints
# ----------------------------------------------------------------------------

# at_mean_arrival picks the register whose clock arrival lies nearest the
# mean of the level's registers at every corner of the session, and
# sign-off runs one session a corner. The register can therefore differ
# between corners, so one file is written for each mode and corner
# (DESIGN_MODE_CORNER.sdc), each from a session of that corner alone.

# handoff_sdc_environment LEVEL, DESIGN, MODE, CORNER
handoff_sdc_environment = LEVEL=$(1) DESIGN=$(2) MODE=$(3) CORNER=$(4) $(HANDOFF_SDC_INPUTS) \
  CHAN_LIBERTY=$(HANDOFF_SDC_CHAN)/views/mlse_chan_$(4).lib

# resolve_sdc LEVEL, DESIGN, MODE, OUTPUT_DIR: one generator session a
# corner, in a subshell that fails on the first failed session. The
# arguments may be shell variables, given in braces.
define resolve_sdc
( mkdir -p $(4)/logs; \
  for corner in $(HANDOFF_SDC_CORNERS); do \
    log=$(4)/logs/resolve_$(2)_$(3)_$$corner.log; \
    echo "openroad scripts/resolve_sdc.tcl > $$log"; \
    env $(call handoff_sdc_environment,$(1),$(2),$(3),$$corner) SDC=constraints/$(2)_$(3).sdc \
      OUT=$(4)/$(2)_$(3)_$$corner.sdc $(HANDOFF_SDC_RESOLVE) scripts/resolve_sdc.tcl > $$log 2>&1 \
      || { tail -n 20 $$log; echo "FAIL  resolve_sdc $(1) $(3) $$corner, see $$log"; exit 1; }; \
    grep '^INFO  .*: .* at ' $$log; \
  done )
endef

.PHONY: resolve-sdc resolve-sdc-all

# make resolve-sdc LEVEL=top DESIGN=amakihi_top MODE=shift HANDOFF_SDC_TOP=build/eco/top
resolve-sdc:
	@if [ -z "$(LEVEL)" ] || [ -z "$(DESIGN)" ] || [ -z "$(MODE)" ]; then \
	  echo "FAIL  resolve-sdc needs LEVEL, DESIGN and MODE"; exit 1; \
	fi
	@$(call resolve_sdc,$(LEVEL),$(DESIGN),$(MODE),$(HANDOFF_SDC_DIR))

# Each level and mode is resolved by a target of its own (handoff_sdc_rules,
# below), so that a parallel make resolves the four side by side.
resolve-sdc-all: $(foreach pair,$(HANDOFF_SDC_PAIRS),resolve-sdc-$(pair))

# ----------------------------------------------------------------------------
# Check against the project constraints
# ----------------------------------------------------------------------------

# Each level, mode and corner is timed twice on the same routed level: with
# the project's SDC, which sources the sign-off helper, and with the
# resolved file, in a session that refuses any file under /opt/signoff. The
# worst setup and hold slack of every port must agree.
HANDOFF_SDC_TOLERANCE_PS := 0.1

# port_slack_sessions LEVEL, DESIGN, MODE, RESOLVED_DIR, REPORT_DIR: both
# sessions of each corner side by side, then one comparison. It leaves the
# shell variable status at 1 if anything failed.
define port_slack_sessions
mkdir -p $(5); \
rm -f $(5)/*.txt; \
problems=$(5)/problems.txt; \
: > $$problems; \
for corner in $(HANDOFF_SDC_CORNERS); do \
  resolved=$(4)/$(2)_$(3)_$$corner.sdc; \
  if grep -nE '/opt/signoff|at_mean_arrival|mean_clock_arrival' $$resolved; then \
    echo "$$corner: $$resolved still names the sign-off helper" >> $$problems; \
  fi; \
  for kind in project resolved; do \
    sdc=$$([ $$kind = project ] && echo constraints/$(2)_$(3).sdc || echo $$resolved); \
    echo "openroad scripts/port_slack.tcl > $(5)/$${kind}_$$corner.log"; \
    env $(call handoff_sdc_environment,$(1),$(2),$(3),$$corner) KIND=$$kind SDC=$$sdc \
      TABLE=$(5)/$${kind}_$$corner.txt $(HANDOFF_SDC_SESSION) scripts/port_slack.tcl \
      > $(5)/$${kind}_$$corner.log 2>&1 & \
  done; \
  wait; \
  for kind in project resolved; do \
    log=$(5)/$${kind}_$$corner.log; \
    if ! grep -q '^RESULT PASS' $$log; then \
      grep -E '^(FAIL|Error)' $$log | head -n 5; \
      echo "$$corner: the $$kind session failed, see $$log" >> $$problems; \
    fi; \
  done; \
done; \
$(PYTHON_EXE) scripts/port_slack_compare.py --label "$(1) $(3)" \
  --tolerance-ps $(HANDOFF_SDC_TOLERANCE_PS) --problems $$problems \
  $(foreach corner,$(HANDOFF_SDC_CORNERS),--corner $(corner) $(5)/project_$(corner).txt $(5)/resolved_$(corner).txt) \
  > $(5)/compare.txt 2>&1 || status=1; \
cat $(5)/compare.txt; \
grep -Eq '^(PASS|FAIL)  handoff_sdc ' $(5)/compare.txt || { echo "FAIL  handoff_sdc $(1) $(3): no verdict"; status=1; }
endef

# handoff_sdc_rules LEVEL, DESIGN, MODE: the resolution and the check of
# one level and mode.
define handoff_sdc_rules
.PHONY: resolve-sdc-$(1)-$(3) check-handoff-sdc-$(1)-$(3)

resolve-sdc-$(1)-$(3):
	@$$(call resolve_sdc,$(1),$(2),$(3),$$(HANDOFF_SDC_DIR))

check-handoff-sdc-$(1)-$(3):
	@status=0; \
	mkdir -p $$(HANDOFF_SDC_REPORTS)/$(1)_$(3); \
	rm -f $$(HANDOFF_SDC_REPORTS)/$(1)_$(3)/verdict.txt; \
	if ! $$(call resolve_sdc,$(1),$(2),$(3),$$(HANDOFF_SDC_DIR)); then \
	  echo "FAIL  handoff_sdc $(1) $(3): no resolved constraints"; status=1; \
	else \
	  $$(call port_slack_sessions,$(1),$(2),$(3),$$(HANDOFF_SDC_DIR),$$(HANDOFF_SDC_REPORTS)/$(1)_$(3)); \
	fi; \
	if [ $$$$status -eq 0 ]; then echo PASS; else echo FAIL; fi > $$(HANDOFF_SDC_REPORTS)/$(1)_$(3)/verdict.txt
endef

$(foreach level,$(HANDOFF_SDC_LEVELS),$(foreach mode,$(HANDOFF_SDC_MODES),$(eval \
  $(call handoff_sdc_rules,$(firstword $(subst :, ,$(level))),$(lastword $(subst :, ,$(level))),$(mode)))))

.PHONY: check-handoff-sdc check-handoff-sdc-bad

# Each level and mode is checked by a target of its own, so that a parallel
# make runs the four side by side. Each writes its verdict, PASS or FAIL, to
# REPORT_DIR/verdict.txt and ends without error, so that the others run on;
# check-handoff-sdc then fails if any verdict is missing or not PASS.
check-handoff-sdc: $(foreach pair,$(HANDOFF_SDC_PAIRS),check-handoff-sdc-$(pair))
	@status=0; \
	for pair in $(HANDOFF_SDC_PAIRS); do \
	  verdict=$(HANDOFF_SDC_REPORTS)/$${pair/-/_}/verdict.txt; \
	  if [ "$$(cat $$verdict 2>/dev/null)" != PASS ]; then \
	    echo "FAIL  handoff_sdc $${pair/-/ }: verdict $$(cat $$verdict 2>/dev/null || echo missing)"; status=1; \
	  fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "RESULT PASS  check-handoff-sdc"; else echo "RESULT FAIL  check-handoff-sdc"; fi; \
	exit $$status

# The partition's resolved functional files, each damaged once: at SS the
# input delay of 600 ps becomes 650 ps, at TT the helper is sourced again,
# and at FF the minimum output delay is dropped. The check must reject all
# three for those reasons.
HANDOFF_SDC_BAD := $(HANDOFF_SDC_REPORTS)/bad

check-handoff-sdc-bad:
	@$(call resolve_sdc,chan,mlse_chan,func,$(HANDOFF_SDC_DIR))
	@mkdir -p $(HANDOFF_SDC_BAD)/resolved
	sed 's/^\(set_input_delay .* -max \)600 /\1650 /' $(HANDOFF_SDC_DIR)/mlse_chan_func_SS.sdc \
	  > $(HANDOFF_SDC_BAD)/resolved/mlse_chan_func_SS.sdc
	sed 's|^\(set outside .*\)$$|source /opt/signoff/sdc.tcl\n\1|' $(HANDOFF_SDC_DIR)/mlse_chan_func_TT.sdc \
	  > $(HANDOFF_SDC_BAD)/resolved/mlse_chan_func_TT.sdc
	sed '/^set_output_delay .* -min /d' $(HANDOFF_SDC_DIR)/mlse_chan_func_FF.sdc \
	  > $(HANDOFF_SDC_BAD)/resolved/mlse_chan_func_FF.sdc
	@for corner in $(HANDOFF_SDC_CORNERS); do \
	  if cmp -s $(HANDOFF_SDC_DIR)/mlse_chan_func_$$corner.sdc $(HANDOFF_SDC_BAD)/resolved/mlse_chan_func_$$corner.sdc; then \
	    echo "FAIL  check-handoff-sdc-bad: the $$corner file was not damaged"; exit 1; \
	  fi; \
	done
	@status=0; \
	{ $(call port_slack_sessions,chan,mlse_chan,func,$(HANDOFF_SDC_BAD)/resolved,$(HANDOFF_SDC_BAD)/chan_func); } \
	  > $(HANDOFF_SDC_BAD)/check.log 2>&1; \
	cat $(HANDOFF_SDC_BAD)/check.log; \
	compare=$(HANDOFF_SDC_BAD)/chan_func/compare.txt; \
	if [ $$status -eq 0 ]; then \
	  echo "RESULT FAIL  check-handoff-sdc-bad: the damaged constraints passed"; exit 1; \
	fi; \
	missing=0; \
	for reason in 'SS: \S+ setup slack .* difference -(49\.99|50\.00)' 'TT: the resolved session failed' \
	              'FF: \S+ hold slack none, project '; do \
	  if ! grep -Eq "^FAIL  chan func $$reason" $$compare; then \
	    echo "FAIL  check-handoff-sdc-bad: no failure matching '$$reason'"; missing=1; \
	  fi; \
	done; \
	grep -q 'refused in a session without the sign-off helper' $(HANDOFF_SDC_BAD)/chan_func/resolved_TT.log \
	  || { echo "FAIL  check-handoff-sdc-bad: the TT session did not refuse the helper"; missing=1; }; \
	if [ $$missing -ne 0 ]; then echo "RESULT FAIL  check-handoff-sdc-bad"; exit 1; fi; \
	echo "RESULT PASS  check-handoff-sdc-bad: every damaged file was rejected for its own reason"
