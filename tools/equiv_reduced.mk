# ------------------------------------------------------------------------------
# equiv_reduced.mk  Reduced top's routed netlist against the base's
# ------------------------------------------------------------------------------

EQUIV_NETLISTS := tools/equiv_netlists.py

# $(1) reduced netlist, $(2) work folder, $(3) expected exit
define equiv_netlists
	python3 $(EQUIV_NETLISTS) --top pfe_top --golden $(BUILD)/pfe_top/final.v --candidate $(1) \
	  --work $(2) --checker "$(EQUIV)" --expect $(3) --budget $(EQUIV_BUDGET_S) --threads $(THREADS) \
	  $(addprefix --lib ,$(EQUIV_LIBS) $(EQUIV_MACROS_pfe_top)) \
	  $(addprefix --clock ,$(call design_clocks,pfe_top))
endef

.PHONY: equiv-reduced equiv-reduced-bad
equiv-reduced: $(BUILD)/pfe_top/final.v $(REDUCED)/final.v $(EQUIV_MACROS_pfe_top)
	$(call equiv_netlists,$(REDUCED)/final.v,$(REDUCED)/equiv,0)

# The reduced netlist with one gate changed must be found different (exit 1).
EQUIV_REDUCED_BAD := $(REDUCED)/equiv_bad

equiv-reduced-bad: $(BUILD)/pfe_top/final.v $(REDUCED)/final.v $(EQUIV_MACROS_pfe_top)
	python3 tests/cases/equiv_bad/change_gate.py $(REDUCED)/final.v $(EQUIV_REDUCED_BAD).v
	$(call equiv_netlists,$(EQUIV_REDUCED_BAD).v,$(EQUIV_REDUCED_BAD),1)
	@echo "equiv-reduced-bad: failed as expected"
