# ------------------------------------------------------------------------------
# flow.mk  Layout stages of the bank and the top
# ------------------------------------------------------------------------------

PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7
OPENROAD       ?= openroad

BANK_ABSTRACT    := $(BUILD)/pfe_bank/views/pfe_bank.lef
BANK_SLOW_LIB    := $(BUILD)/pfe_bank/views/pfe_bank.slow.lib
BANK_FAST_LIB    := $(BUILD)/pfe_bank/views/pfe_bank.fast.lib
BANK_TYPICAL_LIB := $(BUILD)/pfe_bank/views/pfe_bank.typical.lib

SDC_FILES       = constraints/$(1).func.sdc constraints/$(1).ports.sdc /opt/signoff/sdc.tcl
STAGE_ENV       = DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) \
                  THREADS=$(THREADS) NETLIST=$(BUILD)/$(1)/synth.v \
                  SDC=constraints/$(1).func.sdc BANK_LEF=$(BANK_ABSTRACT) BANK_LIB=$(BANK_SLOW_LIB)

# ------------------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------------------

# Beside its own script, the shared script, the level's settings and the
# checkpoint before it, each stage reads the files below.
floorplan_inputs_pfe_bank  = $(BUILD)/pfe_bank/synth.v $(call SDC_FILES,pfe_bank)
floorplan_inputs_pfe_top   = $(BUILD)/pfe_top/synth.v $(call SDC_FILES,pfe_top) \
                             $(BANK_ABSTRACT) $(BANK_SLOW_LIB)
scan_swap_inputs_pfe_bank  =
scan_swap_inputs_pfe_top   = $(BANK_ABSTRACT) $(BANK_SLOW_LIB)
pdn_inputs_pfe_bank        =
pdn_inputs_pfe_top         = $(BANK_ABSTRACT) $(BANK_SLOW_LIB)
place_inputs_pfe_bank      = flow/scan_stitch.tcl flow/port_registers.tcl
place_inputs_pfe_top       = flow/scan_stitch.tcl flow/port_registers.tcl $(BANK_ABSTRACT) $(BANK_SLOW_LIB)

# ------------------------------------------------------------------------------
# Stage rules
# ------------------------------------------------------------------------------

# $(1) level, $(2) stage, $(3) stage before it
define layout_stage
$(BUILD)/$(1)/$(2).stamp: FORCE $(if $(3),$(BUILD)/$(1)/$(3).odb) $$($(2)_inputs_$(1))
	$$(call content_stamp,flow/$(2).tcl flow/common.tcl flow/settings/$(1).tcl \
	  $(if $(3),$(BUILD)/$(1)/$(3).odb) $$($(2)_inputs_$(1)),'$$(TOOL_VERSIONS)' 'threads=$$(THREADS)')

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).stamp
	$$(call STAGE_ENV,$(1)) $$(PNR_RUN) flow/$(2).tcl > $(BUILD)/$(1)/$(2).log 2>&1 \
	  || { tail -n 30 $(BUILD)/$(1)/$(2).log; false; }
	@grep -E '^(starting utilization|scan|worst slack|tns)' $(BUILD)/$(1)/$(2).log || true
endef

$(foreach level,pfe_bank pfe_top,\
  $(eval $(call layout_stage,$(level),floorplan,))\
  $(eval $(call layout_stage,$(level),scan_swap,floorplan))\
  $(eval $(call layout_stage,$(level),pdn,scan_swap))\
  $(eval $(call layout_stage,$(level),place,pdn)))

# ------------------------------------------------------------------------------
# Bank views
# ------------------------------------------------------------------------------

# The slow session also writes the abstract.
$(BUILD)/pfe_bank/views.stamp: FORCE $(BUILD)/pfe_bank/place.odb
	$(call content_stamp,flow/views.tcl flow/common.tcl flow/settings/pfe_bank.tcl \
	  $(BUILD)/pfe_bank/place.odb $(call SDC_FILES,pfe_bank),'$(TOOL_VERSIONS)')

$(BANK_SLOW_LIB): $(BUILD)/pfe_bank/views.stamp
	$(call STAGE_ENV,pfe_bank) CORNER=SS $(PNR_RUN) flow/views.tcl \
	  > $(BUILD)/pfe_bank/views.slow.log 2>&1 || { tail -n 30 $(BUILD)/pfe_bank/views.slow.log; false; }

$(BANK_FAST_LIB): $(BUILD)/pfe_bank/views.stamp
	$(call STAGE_ENV,pfe_bank) CORNER=FF $(PNR_RUN) flow/views.tcl \
	  > $(BUILD)/pfe_bank/views.fast.log 2>&1 || { tail -n 30 $(BUILD)/pfe_bank/views.fast.log; false; }

$(BANK_TYPICAL_LIB): $(BUILD)/pfe_bank/views.stamp
	$(call STAGE_ENV,pfe_bank) CORNER=TT $(PNR_RUN) flow/views.tcl \
	  > $(BUILD)/pfe_bank/views.typical.log 2>&1 || { tail -n 30 $(BUILD)/pfe_bank/views.typical.log; false; }

$(BANK_ABSTRACT): $(BANK_SLOW_LIB)

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

$(BUILD)/%/place.png: $(BUILD)/%/place.odb flow/picture.tcl
	DESIGN=$* BUILD_DIR=$(BUILD)/$* PLATFORM_DIR=$(PLATFORM_DIR) STAGE=place BANK_LEF=$(BANK_ABSTRACT) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) \
	  flow/picture.tcl > $(BUILD)/$*/picture.log 2>&1 || { tail -n 30 $(BUILD)/$*/picture.log; false; }

# ------------------------------------------------------------------------------
# Floorplan check
# ------------------------------------------------------------------------------

CHECK_ENV       = DESIGN=$(1) PLATFORM_DIR=$(PLATFORM_DIR) SETTINGS=flow/settings/$(1).tcl \
                  BANK_LEF=$(BANK_ABSTRACT)

check-floorplan-%: $(BUILD)/%/place.odb
	$(call CHECK_ENV,$*) START_DEF=$(BUILD)/$*/pdn.def PLACED_DEF=$(BUILD)/$*/place.def \
	  $(PNR_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/$*/check_floorplan.log \
	  | grep -E '^(PASS|FAIL|OPEN|      |check_floorplan)'

# The bad case must fail on each fault that it holds, and on nothing else.
BAD_CASE       := tests/cases/floorplan_bad
check-floorplan-bad:
	@mkdir -p $(BUILD)/checks
	@if $(call CHECK_ENV,pfe_bank) SETTINGS=$(BAD_CASE)/settings.tcl PENDING=/dev/null \
	  START_DEF=$(BAD_CASE)/pfe_bank.def PLACED_DEF=$(BAD_CASE)/pfe_bank.def \
	  $(PNR_RUN) scripts/check_floorplan.tcl > $(BUILD)/checks/floorplan_bad.log 2>&1; then \
	  echo "check-floorplan-bad: the check passed a bad layout"; exit 1; fi
	@grep '^FAIL' $(BUILD)/checks/floorplan_bad.log | sed 's/ *([^)]*)//; s/:.*//' > $(BUILD)/checks/floorplan_bad.found
	@diff $(BAD_CASE)/expected.txt $(BUILD)/checks/floorplan_bad.found
	@echo "check-floorplan-bad: failed as expected on $$(wc -l < $(BAD_CASE)/expected.txt) faults"

# ------------------------------------------------------------------------------
# Sign-off inputs
# ------------------------------------------------------------------------------

# The top's feed points follow the outline and its M9 straps, so they are
# written into its sign-off file from the power grid stage.
power-sources: $(BUILD)/pfe_top/pdn.odb
	tclsh scripts/power_sources.tcl $(BUILD)/pfe_top/bump_sites.txt signoff/pfe_top.toml

# constraints and taps of each placed level
early-%: $(BUILD)/%/place.odb
	signoff run signoff/$*.toml --early $(BUILD)/$*/place.def -D build=$(BUILD)

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

.PHONY: floorplan-bank place-bank views-bank floorplan-top place-top layout pictures
.PHONY: check-floorplan check-floorplan-bad power-sources early
floorplan-bank: $(BUILD)/pfe_bank/floorplan.odb
place-bank: $(BUILD)/pfe_bank/place.odb
views-bank: $(BANK_SLOW_LIB) $(BANK_FAST_LIB) $(BANK_TYPICAL_LIB)
floorplan-top: $(BUILD)/pfe_top/floorplan.odb
place-top: $(BUILD)/pfe_top/place.odb
layout: place-bank views-bank place-top pictures
pictures: $(BUILD)/pfe_bank/place.png $(BUILD)/pfe_top/place.png
check-floorplan: check-floorplan-pfe_bank check-floorplan-pfe_top
early: early-pfe_bank early-pfe_top
