# ------------------------------------------------------------------------------
# handoff.mk  Views of every routed level for chip integration
# ------------------------------------------------------------------------------

# The hand-off takes each level as the build holds it and runs no layout
# stage, so a level must be routed to GDS first (final-bank, final-top). The
# views of LEVEL go to $(HANDOFF)/LEVEL/, and logs and stamps to
# $(HANDOFF)/work/.
HANDOFF          ?= $(BUILD)/handoff
HANDOFF_WORK     := $(HANDOFF)/work
HANDOFF_COMMIT   := $(or $(shell git rev-parse HEAD 2>/dev/null),unknown)$(if $(shell git status --porcelain 2>/dev/null),-dirty)
RUN              ?= $(HANDOFF_COMMIT)

HANDOFF_LEVELS   := pfe_bank pfe_top pfe_top_reduced
HANDOFF_CORNERS  := slow typical fast

# The kit's register file has no layout of its own.
HANDOFF_GDS_EMPTY := fakeregfile_*

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------

handoff_design_pfe_bank          := pfe_bank
handoff_design_pfe_top           := pfe_top
handoff_design_pfe_top_reduced   := pfe_top
handoff_revision_pfe_top         := base
handoff_revision_pfe_top_reduced := reduced

corner_code_slow    := SS
corner_code_typical := TT
corner_code_fast    := FF

# The modes and the constraint files of each stand in the level's sign-off
# configuration, $(1) level, $(2) mode
signoff_modes    = $(shell python3 scripts/signoff_modes.py signoff/$(handoff_design_$(1)).toml \
                     --var variant=$(or $(handoff_revision_$(1)),base) $(if $(2),--mode $(2)))

HANDOFF_MODES_pfe_bank        := $(call signoff_modes,pfe_bank)
HANDOFF_MODES_pfe_top         := $(call signoff_modes,pfe_top)
HANDOFF_MODES_pfe_top_reduced := $(call signoff_modes,pfe_top_reduced)

# The routed files of a level, and the bank's views from its own build
handoff_inputs_pfe_bank        := $(addprefix $(BUILD)/pfe_bank/,final.odb final.v final.gds final.spef \
                                    views/pfe_bank.lef $(HANDOFF_CORNERS:%=views/pfe_bank.%.lib))
handoff_inputs_pfe_top         := $(addprefix $(BUILD)/pfe_top/,final.odb final.v final.gds final.spef final.stamp)
handoff_inputs_pfe_top_reduced := $(addprefix $(BUILD)/pfe_top_reduced/,final.odb final.v final.gds final.spef final.stamp)

# Every file handed over for a level, $(1) level
handoff_files    = $(addprefix $(HANDOFF)/$(1)/$(handoff_design_$(1)).,gds lef $(HANDOFF_CORNERS:%=%.lib) v spef \
                     $(HANDOFF_MODES_$(1):%=%.sdc))
handoff_missing  = $(strip $(foreach file,$(handoff_inputs_$(1)),$(if $(wildcard $(file)),,$(file))))

# The top is read with the bank's views as handed over.
HANDOFF_BANK       := $(HANDOFF)/pfe_bank
HANDOFF_BANK_VIEWS := $(addprefix $(HANDOFF_BANK)/pfe_bank.,lef $(HANDOFF_CORNERS:%=%.lib))
HANDOFF_ENV         = DESIGN=$(handoff_design_$(1)) BUILD_DIR=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) \
                      THREADS=$(THREADS) REVISION=$(or $(handoff_revision_$(1)),base) \
                      BANK_LEF=$(HANDOFF_BANK)/pfe_bank.lef BANK_LIB=$(HANDOFF_BANK)/pfe_bank.slow.lib \
                      BANK_FAST_LIB=$(HANDOFF_BANK)/pfe_bank.fast.lib \
                      BANK_TYPICAL_LIB=$(HANDOFF_BANK)/pfe_bank.typical.lib

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

# Every view is read back: abstract and timing views, then netlist,
# parasitics and constraints in a session of their own, and the GDS in
# KLayout. A top's bank views must be those that its last stage read, as its
# stamp gives them. A part that stops without its summary line fails.
# $(1) level, $(2) design, $(3) views folder, $(4) log folder, $(5) the top's
# last stamp, none for the bank
handoff_check = ( mkdir -p $(4); status=0; \
  for part in views netlist; do \
    log=$(4)/check_$$part.log; \
    $(call HANDOFF_ENV,$(1)) PART=$$part VIEW_DIR=$(3) MODES="$(HANDOFF_MODES_$(1))" \
      $(PNR_RUN) scripts/check_handoff.tcl > $$log 2>&1 || status=1; \
    grep -E '^(PASS|FAIL)  ' $$log || true; \
    grep -q "^check_handoff $(2) $$part: " $$log || { tail -n 20 $$log; echo "check_handoff $(2) $$part: stopped"; status=1; }; \
  done; \
  log=$(4)/check_gds.log; \
  $(PYTHON_EXE) scripts/check_handoff_gds.py --design $(2) --gds $(3)/$(2).gds --lef $(3)/$(2).lef \
    --netlist $(3)/$(2).v --allow-empty '$(HANDOFF_GDS_EMPTY)' > $$log 2>&1 || status=1; \
  grep -E '^(PASS|FAIL)  ' $$log || true; \
  grep -q "^check_handoff $(2) gds: " $$log || { tail -n 20 $$log; echo "check_handoff $(2) gds: stopped"; status=1; }; \
  $(if $(5),log=$(4)/check_bank.log; \
    python3 scripts/check_handoff_bank.py --design $(2) --stamp $(5) --bank $(if $(filter pfe_bank,$(2)),$(3),$(HANDOFF_BANK)) > $$log 2>&1 || status=1; \
    grep -E '^(PASS|FAIL)  ' $$log || true; \
    grep -q "^check_handoff $(2) bank: " $$log || { tail -n 20 $$log; echo "check_handoff $(2) bank: stopped"; status=1; };) \
  exit $$status )

# ------------------------------------------------------------------------------
# Rules of one level
# ------------------------------------------------------------------------------

# $(1) level, $(2) design
define handoff_level
$(HANDOFF_WORK)/$(1)/inputs.stamp: FORCE
	@$$(if $$(call handoff_missing,$(1)),echo "handoff $(1): missing $$(call handoff_missing,$(1))"; echo "handoff $(1): the level must be routed to GDS before its hand-off"; exit 1,true)
	$$(call content_stamp,$$(handoff_inputs_$(1)),'level=$(1)')

$(HANDOFF)/$(1)/$(2).gds: $(HANDOFF_WORK)/$(1)/inputs.stamp
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/final.gds $$@

$(HANDOFF)/$(1)/$(2).v: $(HANDOFF_WORK)/$(1)/inputs.stamp
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/final.v $$@

$(HANDOFF)/$(1)/$(2).spef: $(HANDOFF_WORK)/$(1)/inputs.stamp
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/final.spef $$@

$(HANDOFF_WORK)/$(1)/check.ok: $$(call handoff_files,$(1)) scripts/check_handoff.tcl scripts/check_handoff_gds.py \
  scripts/check_handoff_bank.py scripts/signoff_modes.py $(if $(filter pfe_top,$(2)),$(HANDOFF_WORK)/pfe_bank/check.ok)
	@$$(call handoff_check,$(1),$(2),$(HANDOFF)/$(1),$(HANDOFF_WORK)/$(1),$(if $(filter pfe_top,$(2)),$(BUILD)/$(1)/final.stamp))
	@touch $$@

.PHONY: handoff-$(1)
handoff-$(1): $(HANDOFF_WORK)/$(1)/check.ok
	python3 scripts/handoff_manifest.py --run '$$(RUN)' --commit '$(HANDOFF_COMMIT)' \
	  --out $(HANDOFF)/$(1)/manifest.csv $$(call handoff_files,$(1))
endef

# $(1) level, $(2) design, $(3) mode. Each mode's constraints are written from
# the routed level, with the port drivers and loads.
define handoff_sdc
$(HANDOFF)/$(1)/$(2).$(3).sdc: $(HANDOFF_WORK)/$(1)/inputs.stamp scripts/handoff_sdc.tcl scripts/signoff_modes.py \
  flow/common.tcl $(wildcard signoff/$(2)*.toml) $(wildcard constraints/$(2).*.sdc) $(if $(filter pfe_top,$(2)),$(HANDOFF_BANK_VIEWS))
	@mkdir -p $$(@D) $(HANDOFF_WORK)/$(1)
	$$(call HANDOFF_ENV,$(1)) CORNERS="SS FF" MODE_SDC="$(call signoff_modes,$(1),$(3))" SDC_OUT=$$@ \
	  $$(PNR_RUN) scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/$(1)/sdc.$(3).log 2>&1 \
	  || { tail -n 30 $(HANDOFF_WORK)/$(1)/sdc.$(3).log; false; }
endef

# $(1) level, $(2) corner. The slow session also writes the abstract.
define handoff_top_view
$(HANDOFF)/$(1)/pfe_top.$(2).lib: $(HANDOFF_WORK)/$(1)/inputs.stamp $(HANDOFF_BANK_VIEWS) flow/top_views.tcl \
  flow/common.tcl flow/settings/pfe_top.tcl flow/settings/pfe_bank.tcl constraints/pfe_top.func.sdc constraints/pfe_top.ports.sdc
	@mkdir -p $$(@D) $(HANDOFF_WORK)/$(1)
	$$(call HANDOFF_ENV,$(1)) CORNER=$(corner_code_$(2)) SDC=constraints/pfe_top.func.sdc VIEW_DIR=$(HANDOFF)/$(1) \
	  $$(PNR_RUN) flow/top_views.tcl > $(HANDOFF_WORK)/$(1)/views.$(2).log 2>&1 \
	  || { tail -n 30 $(HANDOFF_WORK)/$(1)/views.$(2).log; false; }
endef

$(foreach level,$(HANDOFF_LEVELS),\
  $(eval $(call handoff_level,$(level),$(handoff_design_$(level))))\
  $(foreach mode,$(HANDOFF_MODES_$(level)),\
    $(eval $(call handoff_sdc,$(level),$(handoff_design_$(level)),$(mode)))))

$(foreach level,pfe_top pfe_top_reduced,\
  $(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_top_view,$(level),$(corner))))\
  $(eval $(HANDOFF)/$(level)/pfe_top.lef: $(HANDOFF)/$(level)/pfe_top.slow.lib))

# The bank's abstract and timing views are those that the top was built with.
$(HANDOFF_BANK_VIEWS): $(HANDOFF_BANK)/pfe_bank.%: $(HANDOFF_WORK)/pfe_bank/inputs.stamp
	@mkdir -p $(@D)
	cp $(BUILD)/pfe_bank/views/pfe_bank.$* $@

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

# The reduced top fails here until it is routed, with the files it lacks.
.PHONY: handoff check-handoff-bad
handoff: $(HANDOFF_LEVELS:%=handoff-%)

# The bank's views, damaged in five ways, and a top's stamp that names other
# bank views must fail on each fault and on nothing else.
HANDOFF_BAD_CASE := tests/cases/handoff_bad
HANDOFF_BAD      := $(HANDOFF_WORK)/bad

check-handoff-bad: $(HANDOFF_WORK)/pfe_bank/check.ok
	@rm -rf $(HANDOFF_BAD)
	@mkdir -p $(HANDOFF_BAD)
	@python3 $(HANDOFF_BAD_CASE)/damage.py $(HANDOFF_BANK) $(HANDOFF_BAD)/pfe_bank
	@if $(call handoff_check,pfe_bank,pfe_bank,$(HANDOFF_BAD)/pfe_bank,$(HANDOFF_BAD),$(HANDOFF_BAD_CASE)/final.stamp) \
	  > $(HANDOFF_BAD)/check.log 2>&1; then \
	  echo "check-handoff-bad: the check passed damaged views"; exit 1; fi
	@grep '^FAIL' $(HANDOFF_BAD)/check.log
	@grep '^FAIL' $(HANDOFF_BAD)/check.log | sed 's/:.*//' > $(HANDOFF_BAD)/found.txt
	@diff $(HANDOFF_BAD_CASE)/expected.txt $(HANDOFF_BAD)/found.txt
	@echo "check-handoff-bad: failed as expected on $$(wc -l < $(HANDOFF_BAD_CASE)/expected.txt) faults"
