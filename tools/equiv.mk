# ------------------------------------------------------------------------------
# equiv.mk  Equivalence of each level's last netlist with its RTL
# ------------------------------------------------------------------------------

EQUIV_JOB       := tools/equiv_job.py
EQUIV_BUDGET_S  ?= 900
EQUIV_LEVELS    := pfe_bank pfe_top

# slow-corner cell views of every flavor that the layout may use
EQUIV_LIB_DIR   = $(PLATFORM_DIR)/lib/NLDM
EQUIV_LIBS      = $(foreach vt,RVT LVT SLVT,\
                    $(EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                    $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                    $(EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                    $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                    $(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)

# Macros are read as cells from their timing views, as in synthesis, so that
# both designs and the stages of synthesis see the same pins. The bank's view
# at the top is that of its own layout, or another build's (EQUIV_BANK_LIB).
EQUIV_BANK_LIB       ?= $(BANK_SLOW_LIB)
EQUIV_MACROS_pfe_bank = $(EQUIV_LIB_DIR)/fakeregfile_128x64.lib
EQUIV_MACROS_pfe_top  = $(EQUIV_LIB_DIR)/fakeregfile_128x64.lib $(EQUIV_BANK_LIB)
EQUIV_RTL_pfe_bank    = $(BANK_RTL)
EQUIV_RTL_pfe_top     = $(TOP_RTL)

# clocks of a level, from its design file
design_clocks   = $(shell python3 -c 'import json,sys; \
                    print(" ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' designs/$(1).json)

# The last netlist of the flow: the routed one once it exists, else the placed
# one with its scan chains. EQUIV_STAGE names another (synth).
EQUIV_STAGE     ?=
equiv_netlist   = $(if $(EQUIV_STAGE),$(BUILD)/$(1)/$(EQUIV_STAGE).v,$(if $(wildcard $(BUILD)/$(1)/final.v),$(BUILD)/$(1)/final.v,$(BUILD)/$(1)/place.v))
equiv_work      = $(BUILD)/$(1)/equiv$(if $(EQUIV_STAGE),_$(EQUIV_STAGE))

# ------------------------------------------------------------------------------
# Check of one netlist
# ------------------------------------------------------------------------------

# $(1) level, $(2) netlist, $(3) work folder, $(4) expected exit
# Macros, and at the top the banks, are compared at their pins. Scan is held
# off by scan_en, and the scan outputs, which the RTL ties low, are compared
# in neither design. Only exit 0 of the checker passes.
define equiv_check
	python3 $(EQUIV_JOB) --level $(1) --netlist $(2) --stages $(BUILD)/$(1)/stages --work $(3) \
	  --synth $(SYNTH) --checker "$(EQUIV)" --expect $(4) \
	  --budget $(EQUIV_BUDGET_S) --threads $(THREADS) \
	  $(addprefix --lib ,$(EQUIV_LIBS) $(EQUIV_MACROS_$(1))) \
	  $(addprefix --clock ,$(call design_clocks,$(1))) \
	  --constant scan_en=0 --remove-port scan_out \
	  $(EQUIV_RTL_$(1))
endef

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

define equiv_level
.PHONY: equiv-$(1)
equiv-$(1): $(call equiv_netlist,$(1)) $(BUILD)/$(1)/synth.v $(EQUIV_MACROS_$(1))
	$(call equiv_check,$(1),$(call equiv_netlist,$(1)),$(call equiv_work,$(1)),0)
endef

$(foreach level,$(EQUIV_LEVELS),$(eval $(call equiv_level,$(level))))

.PHONY: equiv
equiv: $(addprefix equiv-,$(EQUIV_LEVELS))

# ------------------------------------------------------------------------------
# Bad case
# ------------------------------------------------------------------------------

# The bank's netlist with one gate changed must be found different (exit 1).
EQUIV_BAD       := $(BUILD)/pfe_bank/equiv_bad

.PHONY: equiv-bad
equiv-bad: $(call equiv_netlist,pfe_bank) $(BUILD)/pfe_bank/synth.v $(EQUIV_MACROS_pfe_bank)
	python3 tests/cases/equiv_bad/change_gate.py $(call equiv_netlist,pfe_bank) $(EQUIV_BAD).v
	$(call equiv_check,pfe_bank,$(EQUIV_BAD).v,$(EQUIV_BAD),1)
	@echo "equiv-bad: failed as expected"
