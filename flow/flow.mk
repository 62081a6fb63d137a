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
                  SDC=constraints/$(1).func.sdc BANK_LEF=$(BANK_ABSTRACT) BANK_LIB=$(BANK_SLOW_LIB) \
                  FLOW_HOOKS=$(FLOW_HOOKS)
STAGE_HOOK      = $(wildcard $(FLOW_HOOKS)/$(1)_$(2).tcl)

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
	  $(if $(3),$(BUILD)/$(1)/$(3).odb) $$($(2)_inputs_$(1)) $$(call STAGE_HOOK,$(1),$(2)),'$$(TOOL_VERSIONS)' 'threads=$$(THREADS)')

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
# Pictures
# ------------------------------------------------------------------------------

$(BUILD)/%/place.png: $(BUILD)/%/place.odb flow/picture.tcl
	DESIGN=$* BUILD_DIR=$(BUILD)/$* PLATFORM_DIR=$(PLATFORM_DIR) STAGE=place BANK_LEF=$(BANK_ABSTRACT) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) \
	  flow/picture.tcl > $(BUILD)/$*/picture.log 2>&1 || { tail -n 30 $(BUILD)/$*/picture.log; false; }

# ------------------------------------------------------------------------------
# Placed netlists
# ------------------------------------------------------------------------------

# The last netlist before the clock tree, with the scan chains stitched, for
# the equivalence and simulation checks
$(BUILD)/%/place.v: $(BUILD)/%/place.odb flow/netlist.tcl
	$(call STAGE_ENV,$*) STAGE=place $(PNR_RUN) flow/netlist.tcl > $(BUILD)/$*/netlist.log 2>&1 \
	  || { tail -n 30 $(BUILD)/$*/netlist.log; false; }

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

# ==============================================================================
# Clock tree, routing and finish
# ==============================================================================

# Stages from the clock tree on time setup at SS and hold at FF in one session.
# ROUTE_SLACK_FLOOR (ps) lowers the setup floor for detailed routing, for a run
# that only tries the flow. The tool layer gives the tree builder's own
# options of each level as CTS_OPTIONS_LEVEL.
PYTHON_EXE        ?= python3
ROUTE_SLACK_FLOOR ?=
BANK_GDS          := $(BUILD)/pfe_bank/final.gds
ROUTE_ENV          = $(call STAGE_ENV,$(1)) CORNERS="SS FF" BANK_FAST_LIB=$(BANK_FAST_LIB) \
                     BANK_GDS=$(BANK_GDS) PYTHON_EXE=$(PYTHON_EXE) ROUTE_SLACK_FLOOR=$(ROUTE_SLACK_FLOOR) \
                     CTS_OPTIONS="$(CTS_OPTIONS_$(1))"

# ------------------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------------------

cts_inputs_pfe_bank          =
cts_inputs_pfe_top           = $(BANK_ABSTRACT) $(BANK_SLOW_LIB) $(BANK_FAST_LIB)
global_route_inputs_pfe_bank =
global_route_inputs_pfe_top  = $(cts_inputs_pfe_top)
route_inputs_pfe_bank        =
route_inputs_pfe_top         = $(cts_inputs_pfe_top)
eco_inputs_pfe_bank          =
eco_inputs_pfe_top           = $(cts_inputs_pfe_top)
finish_inputs_pfe_bank       = flow/merge_gds.py
finish_inputs_pfe_top        = flow/merge_gds.py $(cts_inputs_pfe_top) $(BANK_GDS)

# ------------------------------------------------------------------------------
# Stage rules
# ------------------------------------------------------------------------------

# $(1) level, $(2) script, $(3) checkpoint written, $(4) checkpoint read
define routed_stage
$(BUILD)/$(1)/$(3).stamp: FORCE $(BUILD)/$(1)/$(4).odb $$($(2)_inputs_$(1))
	$$(call content_stamp,flow/$(2).tcl flow/common.tcl flow/settings/$(1).tcl \
	  $(BUILD)/$(1)/$(4).odb $$($(2)_inputs_$(1)) $$(call STAGE_HOOK,$(1),$(2)),'$$(TOOL_VERSIONS)' 'threads=$$(THREADS)' \
	  'cts_options=$$(CTS_OPTIONS_$(1))')

$(BUILD)/$(1)/$(3).odb: $(BUILD)/$(1)/$(3).stamp
	$$(call ROUTE_ENV,$(1)) $$(PNR_RUN) flow/$(2).tcl > $(BUILD)/$(1)/$(2).log 2>&1 \
	  || { tail -n 30 $(BUILD)/$(1)/$(2).log; false; }
	@grep -E '^(worst slack|tns|setup slack|router violations|antenna violations|merge_gds|unrouted nets|unconnected supply pins|eco:)' \
	  $(BUILD)/$(1)/$(2).log || true
endef

$(foreach level,pfe_bank pfe_top,\
  $(eval $(call routed_stage,$(level),cts,cts,place))\
  $(eval $(call routed_stage,$(level),global_route,global_route,cts))\
  $(eval $(call routed_stage,$(level),route,route,global_route))\
  $(eval $(call routed_stage,$(level),eco,eco,route))\
  $(eval $(call routed_stage,$(level),finish,final,eco)))

$(foreach level,pfe_bank pfe_top,\
  $(eval $(BUILD)/$(level)/final.def $(BUILD)/$(level)/final.v \
    $(BUILD)/$(level)/final.gds $(BUILD)/$(level)/final.spef: $(BUILD)/$(level)/final.odb))

# ------------------------------------------------------------------------------
# Bank views
# ------------------------------------------------------------------------------

# The top takes the routed bank's views, one corner a session. The slow
# session also writes the abstract.
$(BUILD)/pfe_bank/views.stamp: FORCE $(BUILD)/pfe_bank/final.odb
	$(call content_stamp,flow/views.tcl flow/common.tcl flow/settings/pfe_bank.tcl \
	  $(BUILD)/pfe_bank/final.odb $(BUILD)/pfe_bank/final.spef $(call SDC_FILES,pfe_bank),'$(TOOL_VERSIONS)')

define bank_view
$(BUILD)/pfe_bank/views/pfe_bank.$(2).lib: $(BUILD)/pfe_bank/views.stamp
	$$(call STAGE_ENV,pfe_bank) CORNER=$(1) $$(PNR_RUN) flow/views.tcl \
	  > $(BUILD)/pfe_bank/views.$(2).log 2>&1 || { tail -n 30 $(BUILD)/pfe_bank/views.$(2).log; false; }
endef

$(eval $(call bank_view,SS,slow))
$(eval $(call bank_view,FF,fast))
$(eval $(call bank_view,TT,typical))

$(BANK_ABSTRACT): $(BANK_SLOW_LIB)

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

$(BUILD)/%/final.png: $(BUILD)/%/final.odb flow/picture.tcl
	DESIGN=$* BUILD_DIR=$(BUILD)/$* PLATFORM_DIR=$(PLATFORM_DIR) STAGE=final BANK_LEF=$(BANK_ABSTRACT) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) \
	  flow/picture.tcl > $(BUILD)/$*/picture_final.log 2>&1 || { tail -n 30 $(BUILD)/$*/picture_final.log; false; }

.PHONY: cts-bank global-route-bank route-bank eco-bank final-bank
.PHONY: cts-top global-route-top route-top eco-top final-top
cts-bank: $(BUILD)/pfe_bank/cts.odb
global-route-bank: $(BUILD)/pfe_bank/global_route.odb
route-bank: $(BUILD)/pfe_bank/route.odb
eco-bank: $(BUILD)/pfe_bank/eco.odb
final-bank: $(BUILD)/pfe_bank/final.odb
cts-top: $(BUILD)/pfe_top/cts.odb
global-route-top: $(BUILD)/pfe_top/global_route.odb
route-top: $(BUILD)/pfe_top/route.odb
eco-top: $(BUILD)/pfe_top/eco.odb
final-top: $(BUILD)/pfe_top/final.odb
layout: final-bank final-top
pictures: $(BUILD)/pfe_bank/final.png $(BUILD)/pfe_top/final.png

# ==============================================================================
# Reduced revision of the top
# ==============================================================================

# REVISION=reduced gives the north neighbour a strip of the top's height. The
# reduced top starts from the base's routed netlist, less its fill and taps,
# and takes its pins and its start placement from the base's routed DEF. Its
# checkpoints go to a folder of their own.
REDUCED           := $(BUILD)/pfe_top_reduced
BASE_NETLIST      := $(BUILD)/pfe_top/final.v
BASE_DEF          := $(BUILD)/pfe_top/final.def
REDUCED_ENV        = $(call STAGE_ENV,pfe_top) BUILD_DIR=$(REDUCED) REVISION=reduced \
                     NETLIST=$(BASE_NETLIST) BASE_FLOORPLAN=$(BASE_DEF) BASE_DEF=$(BASE_DEF)
REDUCED_ROUTE_ENV  = $(call ROUTE_ENV,pfe_top) BUILD_DIR=$(REDUCED) REVISION=reduced \
                     EXTRACT_RUN="$(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)"

# ------------------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------------------

floorplan_inputs_reduced     = $(BASE_NETLIST) $(BASE_DEF) $(call SDC_FILES,pfe_top) \
                               $(BANK_ABSTRACT) $(BANK_SLOW_LIB)
reduced_place_inputs_reduced = $(BASE_DEF) $(BANK_ABSTRACT) $(BANK_SLOW_LIB)

# ------------------------------------------------------------------------------
# Stage rules
# ------------------------------------------------------------------------------

# $(1) script, $(2) checkpoint written, $(3) checkpoint read, $(4) stage inputs,
# $(5) environment
define reduced_stage
$(REDUCED)/$(2).stamp: FORCE $(if $(3),$(REDUCED)/$(3).odb) $(4)
	$$(call content_stamp,flow/$(1).tcl flow/common.tcl flow/settings/pfe_top.tcl \
	  $(if $(3),$(REDUCED)/$(3).odb) $(4) $$(call STAGE_HOOK,pfe_top,$(1)),'$$(TOOL_VERSIONS)' 'threads=$$(THREADS)' \
	  'revision=reduced' 'cts_options=$$(CTS_OPTIONS_pfe_top)')

$(REDUCED)/$(2).odb: $(REDUCED)/$(2).stamp
	$$($(5)) $$(PNR_RUN) flow/$(1).tcl > $(REDUCED)/$(1).log 2>&1 \
	  || { tail -n 30 $(REDUCED)/$(1).log; false; }
	@grep -E '^(starting utilization|scan|pins|base|clock tree|worst slack|tns|setup slack|router violations|antenna violations|merge_gds|unrouted nets|unconnected supply pins|eco:)' \
	  $(REDUCED)/$(1).log || true
endef

# The base's netlist is already scanned, so the scan stage only confirms that
# no plain flop is left. The reduced placement runs the base's placement hook
# and one of its own, which keeps the base's logic for every later stage.
$(eval $(call reduced_stage,floorplan,floorplan,,$$(floorplan_inputs_reduced),REDUCED_ENV))
$(eval $(call reduced_stage,scan_swap,scan_swap,floorplan,$$(scan_swap_inputs_pfe_top),REDUCED_ENV))
$(eval $(call reduced_stage,pdn,pdn,scan_swap,$$(pdn_inputs_pfe_top),REDUCED_ENV))
$(eval $(call reduced_stage,reduced_place,place,pdn,$$(reduced_place_inputs_reduced) $$(call STAGE_HOOK,pfe_top,place),REDUCED_ENV))
$(eval $(call reduced_stage,cts,cts,place,$$(cts_inputs_pfe_top),REDUCED_ROUTE_ENV))
$(eval $(call reduced_stage,global_route,global_route,cts,$$(global_route_inputs_pfe_top) $$(call STAGE_HOOK,pfe_top,reduced_global_route),REDUCED_ROUTE_ENV))
$(eval $(call reduced_stage,route,route,global_route,$$(route_inputs_pfe_top),REDUCED_ROUTE_ENV))
$(eval $(call reduced_stage,eco,eco,route,$$(eco_inputs_pfe_top) $$(call STAGE_HOOK,pfe_top,reduced_eco),REDUCED_ROUTE_ENV))
$(eval $(call reduced_stage,trim,trim,eco,$$(eco_inputs_pfe_top) flow/eco.tcl flow/extract.tcl flow/settings/pfe_top_reduced_trim.tcl,REDUCED_ROUTE_ENV))
$(eval $(call reduced_stage,finish,final,trim,$$(finish_inputs_pfe_top) flow/extract.tcl,REDUCED_ROUTE_ENV))

$(REDUCED)/final.def $(REDUCED)/final.v $(REDUCED)/final.gds $(REDUCED)/final.spef: $(REDUCED)/final.odb

# ------------------------------------------------------------------------------
# Pins and banks of the two revisions
# ------------------------------------------------------------------------------

# The routed layouts are compared. South, east and west pins must not move,
# north pins keep their x and their order, the banks keep their places, and
# the strip is at least 4% of the base's height.
.PHONY: check-pins check-pins-bad
check-pins: $(BASE_DEF) $(REDUCED)/final.def
	python3 scripts/compare_pins.py --block pfe_bank --strip 4 $(BASE_DEF) $(REDUCED)/final.def

# The bad case must fail on each pin, bank and outline fault that it holds,
# and on nothing else.
PINS_BAD_CASE := tests/cases/pins_bad
check-pins-bad:
	@mkdir -p $(BUILD)/checks
	@if python3 scripts/compare_pins.py --block pfe_bank --strip 4 $(PINS_BAD_CASE)/base.def \
	  $(PINS_BAD_CASE)/reduced.def > $(BUILD)/checks/pins_bad.log 2>&1; then \
	  echo "check-pins-bad: the check passed moved pins"; exit 1; fi
	@grep '^FAIL' $(BUILD)/checks/pins_bad.log | sed 's/:.*//' > $(BUILD)/checks/pins_bad.found || true
	@diff $(PINS_BAD_CASE)/expected.txt $(BUILD)/checks/pins_bad.found
	@echo "check-pins-bad: failed as expected on $$(wc -l < $(PINS_BAD_CASE)/expected.txt) faults"

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

.PHONY: floorplan-top-reduced place-top-reduced cts-top-reduced global-route-top-reduced
.PHONY: route-top-reduced eco-top-reduced trim-top-reduced final-top-reduced
floorplan-top-reduced: $(REDUCED)/floorplan.odb
place-top-reduced: $(REDUCED)/place.odb
cts-top-reduced: $(REDUCED)/cts.odb
global-route-top-reduced: $(REDUCED)/global_route.odb
route-top-reduced: $(REDUCED)/route.odb
eco-top-reduced: $(REDUCED)/eco.odb
trim-top-reduced: $(REDUCED)/trim.odb
final-top-reduced: $(REDUCED)/final.odb
