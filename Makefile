# -----------------------------------------------------------------------------
# Makefile  Build of gulbarga-pfe, both levels
# -----------------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -eu -o pipefail -c
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

include tools/tools.mk

BUILD        := build
FLOW_HOME    ?= /opt/orfs/flow
export FLOW_HOME

# =============================================================================
# Sources
# =============================================================================

# The design files list each level's sources once, for the build and for
# sign-off alike.
design_files  = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

BANK_SOURCES := $(call design_files,designs/pfe_bank.json)
TOP_SOURCES  := $(call design_files,designs/pfe_top.json)

# Macro models are for simulation. Synthesis takes the macros' Liberty views.
BANK_RTL     := $(filter-out macros/%,$(BANK_SOURCES))
TOP_RTL      := $(filter-out macros/%,$(TOP_SOURCES))

# =============================================================================
# Content stamps
# =============================================================================

# A stamp holds the hashes of a stage's inputs and its settings. It is
# rewritten only when they change, so a stage reruns on a change of content
# and never on a newer date alone.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(1)); printf '%s\n' $(2); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "stamp: $@ changed"; fi
endef

.PHONY: FORCE
FORCE:

# =============================================================================
# Layout stages
# =============================================================================

# Floorplan, scan, power grid, placement and the bank's views, both levels
ifneq ($(wildcard flow/flow.mk),)
include flow/flow.mk
LAYOUT_GOALS := layout
endif

# =============================================================================
# Synthesis
# =============================================================================

# The top is synthesized against the placed bank's slow view, so the bank's
# layout comes first. With BANK_VIEW= on the command line the bank stays a
# black box without timing, for work on the top alone.
BANK_VIEW    ?= $(BANK_SLOW_LIB)
BANK_LIBS    := $(BANK_VIEW)

SYNTH_COMMON := $(SYNTH_SCRIPT) /opt/signoff/sdc.tcl

$(BUILD)/pfe_bank/synth.stamp: FORCE
	$(call content_stamp,$(BANK_SOURCES) $(SYNTH_COMMON) constraints/pfe_bank.func.sdc constraints/pfe_bank.ports.sdc,\
	  '$(TOOL_VERSIONS)' 'threads=$(THREADS)')

$(BUILD)/pfe_top/synth.stamp: FORCE $(BANK_LIBS)
	$(call content_stamp,$(TOP_SOURCES) $(SYNTH_COMMON) $(BANK_LIBS) constraints/pfe_top.func.sdc constraints/pfe_top.ports.sdc,\
	  '$(TOOL_VERSIONS)' 'threads=$(THREADS)' 'bank_libs=$(BANK_LIBS)')

$(BUILD)/pfe_bank/synth.v: $(BUILD)/pfe_bank/synth.stamp
	$(call SYNTH_RUN,$(@D)/synth) pfe_bank $(@D) constraints/pfe_bank.func.sdc $(THREADS) \
	  '$(BANK_RTL)' '' '' 2>&1 | tee $(@D)/synth.log

$(BUILD)/pfe_top/synth.v: $(BUILD)/pfe_top/synth.stamp
	$(call SYNTH_RUN,$(@D)/synth) pfe_top $(@D) constraints/pfe_top.func.sdc $(THREADS) \
	  '$(TOP_RTL)' 'pfe_bank' '$(BANK_LIBS)' 2>&1 | tee $(@D)/synth.log

.PHONY: synth-bank synth-top synth
synth-bank: $(BUILD)/pfe_bank/synth.v
synth-top: $(BUILD)/pfe_top/synth.v
synth: synth-bank synth-top

# =============================================================================
# Own checks of the built levels
# =============================================================================

include tools/equiv.mk
include tools/equiv_reduced.mk
include tools/sim.mk
include scripts/checks.mk

# The stage each level reached, its slack and its router faults fail unless
# the pending list names them.
.PHONY: check-slack check-slack-bad
check-slack:
	python3 scripts/check_slack.py $(BUILD)/pfe_bank pfe_bank
	python3 scripts/check_slack.py $(BUILD)/pfe_top pfe_top

# Both bad cases must fail: one stops after the clock tree with slack
# misses, the other is routed with router, antenna, wiring and supply faults.
check-slack-bad:
	@for case in slack_bad slack_bad_routed; do \
	  if python3 scripts/check_slack.py tests/cases/$$case/pfe_bank pfe_bank --pending /dev/null; then \
	    echo "check-slack-bad: the check passed $$case"; exit 1; fi; \
	done
	@echo "check-slack-bad: failed as expected"

# =============================================================================
# Hand-off views
# =============================================================================

include flow/handoff.mk

# =============================================================================
# Sign-off
# =============================================================================

# Every level is built to GDS, the reduced top included, then
# each sign-off configuration and each own check runs on the routed netlists.
# A failed step does not stop the steps after it, and the run fails at the
# end if any step failed.
SIGNOFF_LAYOUT := final-bank final-top final-top-reduced
SIGNOFF_RUNS   := signoff-pfe_bank signoff-pfe_top signoff-pfe_top-reduced
SIGNOFF_CHECKS := scan-check xcheck check-arm check-floorplan check-pins equiv equiv-reduced flat-timing flat-timing-reduced \
                  port-clocks port-clocks-reduced check-slack

.PHONY: signoff $(SIGNOFF_RUNS)
signoff:
	@failed=""; \
	for step in $(SIGNOFF_LAYOUT) $(SIGNOFF_RUNS) $(SIGNOFF_CHECKS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step SIM_STAGE=final; then echo "--- PASS $$step"; \
	  else echo "--- FAIL $$step"; failed="$$failed $$step"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

# Each run writes its figures to runs/signoff.csv. The top's runs take four
# jobs, since one at a time per check ran out of memory (run R22). The top's
# configuration reads the bank's slow, typical and fast views, and the
# layout goals build only the slow and fast ones (run R56).
signoff-pfe_top signoff-pfe_top-reduced: views-bank

signoff-pfe_bank:
	signoff run signoff/pfe_bank.toml -D build=$(BUILD) --record

signoff-pfe_top:
	signoff run signoff/pfe_top.toml -D build=$(BUILD) -D variant=base --record -j 4

signoff-pfe_top-reduced:
	signoff run signoff/pfe_top.toml -D build=$(BUILD) -D variant=reduced -D layout=pfe_top_reduced --record -j 4 \
	  -D base_height_um=$$(awk '/^UNITS DISTANCE MICRONS/ {units = $$4} /^DIEAREA/ {print $$8 / units; exit}' \
	  $(BUILD)/pfe_top/final.def)

# =============================================================================
# Protocol models, outside CI
# =============================================================================

MODEL_BUILD := $(BUILD)/model
include model/model.mk

# =============================================================================
# Housekeeping
# =============================================================================

.PHONY: all clean
all: synth $(LAYOUT_GOALS)

clean:
	rm -rf $(BUILD)/pfe_bank $(BUILD)/pfe_top $(BUILD)/pfe_top_reduced
