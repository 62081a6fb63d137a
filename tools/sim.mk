# -----------------------------------------------------------------------------
# sim.mk  Scan shift, reset and arming checks in the simulator
# -----------------------------------------------------------------------------

SIM_BUILD     = $(BUILD)/sim
SIM_CHECK     = $(SIM_RUN) -f tools/sim.f --threads $(THREADS)
CELL_MODELS   = $(SIM_BUILD)/cells.v
MACRO_MODELS := macros/fakeregfile_128x64.sv
SIM_STAGE   ?= place

# netlists of the layout, written by flow/netlist.tcl
BANK_NETLIST  = $(BUILD)/pfe_bank/$(SIM_STAGE).v
TOP_NETLIST   = $(BUILD)/pfe_top/$(SIM_STAGE).v

# =============================================================================
# Cell models
# =============================================================================

$(CELL_MODELS): scripts/cell_models.py
	python3 scripts/cell_models.py $(FLOW_HOME)/platforms/asap7/verilog/stdcell $@

# =============================================================================
# Scan shift
# =============================================================================

# The top's netlist comes first, then the blocks that it instantiates.
scan_netlists_pfe_bank = $(BANK_NETLIST)
scan_netlists_pfe_top  = $(TOP_NETLIST) $(BANK_NETLIST)
scan_reports_pfe_bank  = pfe_bank=$(BUILD)/pfe_bank/scan_chains.txt
scan_reports_pfe_top   = pfe_top=$(BUILD)/pfe_top/scan_chains.txt $(scan_reports_pfe_bank)

# $(1) level
define scan_check
$(SIM_BUILD)/scan_$(1)/scan_shift_tb.sv: $(scan_netlists_$(1)) $(CELL_MODELS) scripts/scan_testbench.py
	@mkdir -p $$(@D)
	python3 scripts/scan_testbench.py --top $(1) $(addprefix --netlist ,$(scan_netlists_$(1))) \
	  --cells $(CELL_MODELS) $(addprefix --report ,$(scan_reports_$(1))) \
	  --chains-file $$(@D)/chains.txt --output $$@ > $$(@D)/trace.log \
	  || { cat $$(@D)/trace.log; false; }
	@tail -n 1 $$(@D)/trace.log

.PHONY: scan-check-$(1)
scan-check-$(1): $(SIM_BUILD)/scan_$(1)/scan_shift_tb.sv
	$$(SIM_CHECK) $(CELL_MODELS) $(MACRO_MODELS) $(scan_netlists_$(1)) $$< --top scan_shift_tb \
	  > $(SIM_BUILD)/scan_$(1)/shift.log 2>&1 || { grep -E '^(FAIL|ERROR|chain)' $(SIM_BUILD)/scan_$(1)/shift.log | head -n 40; false; }
	@grep -E '^scan shift: [0-9]+ chains passed' $(SIM_BUILD)/scan_$(1)/shift.log
endef

$(eval $(call scan_check,pfe_bank))
$(eval $(call scan_check,pfe_top))

# The bad case ties low the scan input of one flop (CHAIN:POSITION in cut.txt)
# in a copy of the bank. The testbench of the good netlist must then fail on
# that chain, and tracing must find the cut.
SCAN_BAD     := tests/cases/scan_bad
SCAN_BAD_CUT  = $(shell cat $(SCAN_BAD)/cut.txt)

.PHONY: scan-check scan-check-bad
scan-check: scan-check-pfe_bank scan-check-pfe_top

scan-check-bad: $(SIM_BUILD)/scan_pfe_bank/scan_shift_tb.sv $(SCAN_BAD)/cut.txt
	@mkdir -p $(SIM_BUILD)/scan_bad
	python3 scripts/scan_testbench.py --top pfe_bank --netlist $(BANK_NETLIST) --cells $(CELL_MODELS) \
	  --cut $(SCAN_BAD_CUT) --cut-output $(SIM_BUILD)/scan_bad/pfe_bank.v | tail -n 1
	@if $(SIM_CHECK) $(CELL_MODELS) $(MACRO_MODELS) $(SIM_BUILD)/scan_bad/pfe_bank.v $< --top scan_shift_tb \
	  > $(SIM_BUILD)/scan_bad/shift.log 2>&1; then echo "scan-check-bad: the shift passed a cut chain"; exit 1; fi
	@grep -E '^FAIL chain' $(SIM_BUILD)/scan_bad/shift.log \
	  || { echo "scan-check-bad: the shift failed on no chain"; tail -n 20 $(SIM_BUILD)/scan_bad/shift.log; exit 1; }
	@if python3 scripts/scan_testbench.py --top pfe_bank --netlist $(SIM_BUILD)/scan_bad/pfe_bank.v \
	  --cells $(CELL_MODELS) --output $(SIM_BUILD)/scan_bad/trace_tb.sv > $(SIM_BUILD)/scan_bad/trace.log; then \
	  echo "scan-check-bad: tracing passed a cut chain"; exit 1; fi
	@grep '^FAIL' $(SIM_BUILD)/scan_bad/trace.log
	@echo "scan-check-bad: failed as expected"

# =============================================================================
# Reset from unknown state
# =============================================================================

RESET_BENCH := scripts/reset_check_tb.sv

xcheck_files_rtl    = $(TOP_SOURCES)
xcheck_files_synth  = $(MACRO_MODELS) rtl/pfe_pkg.sv $(BUILD)/pfe_bank/synth.v $(BUILD)/pfe_top/synth.v
xcheck_files_layout = $(MACRO_MODELS) rtl/pfe_pkg.sv $(BANK_NETLIST) $(TOP_NETLIST)

# $(1) view
define reset_check
.PHONY: xcheck-$(1)
xcheck-$(1): $(CELL_MODELS) $(xcheck_files_$(1)) $(RESET_BENCH)
	@mkdir -p $(SIM_BUILD)/xcheck
	$$(SIM_CHECK) $(CELL_MODELS) $(xcheck_files_$(1)) $(RESET_BENCH) --top reset_check_tb \
	  > $(SIM_BUILD)/xcheck/$(1).log 2>&1 || { grep -E '^(FAIL|ERROR)' $(SIM_BUILD)/xcheck/$(1).log | head -n 20; false; }
	@grep -E '^reset check: control outputs known' $(SIM_BUILD)/xcheck/$(1).log
endef

$(eval $(call reset_check,rtl))
$(eval $(call reset_check,synth))
$(eval $(call reset_check,layout))

# The bad case is a patch that drops one valid bit's reset, applied to a copy
# of the RTL.
XCHECK_BAD   := tests/cases/xcheck_bad
XCHECK_COPY   = $(SIM_BUILD)/xcheck_bad

.PHONY: xcheck xcheck-bad
xcheck: xcheck-rtl xcheck-synth xcheck-layout

xcheck-bad: $(CELL_MODELS) $(RESET_BENCH)
	@rm -rf $(XCHECK_COPY)
	@mkdir -p $(XCHECK_COPY)
	@cp -r rtl $(XCHECK_COPY)/
	@for change in $(XCHECK_BAD)/*.patch; do patch -s -p1 -d $(XCHECK_COPY) < $$change; done
	@if $(SIM_CHECK) $(CELL_MODELS) $(patsubst rtl/%,$(XCHECK_COPY)/rtl/%,$(TOP_SOURCES)) $(RESET_BENCH) \
	  --top reset_check_tb > $(XCHECK_COPY)/reset.log 2>&1; then \
	  echo "xcheck-bad: the reset check passed a register without reset"; exit 1; fi
	@grep -m 3 '^FAIL' $(XCHECK_COPY)/reset.log \
	  || { echo "xcheck-bad: the run failed without a check"; tail -n 20 $(XCHECK_COPY)/reset.log; exit 1; }
	@echo "xcheck-bad: failed as expected"

# =============================================================================
# Arming of the bank's checks
# =============================================================================

# The bench starts the top from random two-state values with both reset pins
# high, gives it a core reset of the shortest length, a tile of traffic, and
# then forces the issue check of u_bank0 false. A run passes when the
# simulator reports that check after the forcing and no failure before it.
# Each seed draws another power-up state.
ARM_BENCH   := tb/pfe_reset_arm_tb.sv
ARM_SEEDS   := $(shell seq 1 16)
ARM_BAD     := tests/cases/arm_bad
ARM_COPY     = $(SIM_BUILD)/arm_bad

# $(1) sources, $(2) seed, $(3) log
arm_run = $(SIM_CHECK) $(CELL_MODELS) $(1) $(ARM_BENCH) --top pfe_reset_arm_tb --seed $(2) \
  --two-state=random:$(2) --two-state-module pfe_top > $(3) 2>&1

# verdict of a log: caught, missed, early or unfinished
arm_verdict = awk '/^arm check: violation forced/ { forced = 1 } \
  /^(ERROR|FAIL)/ && !forced { early++ } \
  forced && /\[ProcAssertFail\]/ && /pfe_bank_issue\.sv/ { caught++ } \
  /^arm check: end/ { ended = 1 } \
  END { print (!ended ? "unfinished" : early ? "early" : caught ? "caught" : "missed") }' $(1)

.PHONY: check-arm check-arm-bad
check-arm: $(CELL_MODELS) $(TOP_SOURCES) $(ARM_BENCH)
	@mkdir -p $(SIM_BUILD)/arm
	@for seed in $(ARM_SEEDS); do \
	  log=$(SIM_BUILD)/arm/seed$$seed.log; \
	  status=0; $(call arm_run,$(TOP_SOURCES),$$seed,$$log) || status=$$?; \
	  verdict=$$($(call arm_verdict,$$log)); \
	  if [ $$status -eq 0 ] || [ "$$verdict" != caught ]; then \
	    echo "check-arm: seed $$seed: exit status $$status, forced violation $$verdict"; \
	    grep -m 8 -E -A 1 '^(ERROR|FAIL|arm check)' $$log; exit 1; fi; \
	done
	@echo "check-arm: the forced violation reported, and no failure before it, from $(words $(ARM_SEEDS)) power-up states"

# The bad case restores the arming after eight cycles of reset, which a
# reset of four cycles never reaches, so the forced violation must go
# unreported.
check-arm-bad: $(CELL_MODELS) $(ARM_BENCH)
	@rm -rf $(ARM_COPY)
	@mkdir -p $(ARM_COPY)
	@cp -r rtl $(ARM_COPY)/
	@for change in $(ARM_BAD)/*.patch; do patch -s -p1 -d $(ARM_COPY) < $$change || exit 1; done
	@status=0; $(call arm_run,$(patsubst rtl/%,$(ARM_COPY)/rtl/%,$(TOP_SOURCES)),1,$(ARM_COPY)/arm.log) || status=$$?; \
	verdict=$$($(call arm_verdict,$(ARM_COPY)/arm.log)); \
	if [ "$$verdict" != missed ]; then \
	  echo "check-arm-bad: exit status $$status, forced violation $$verdict, expected missed"; \
	  grep -m 8 -E -A 1 '^(ERROR|FAIL|arm check)' $(ARM_COPY)/arm.log; exit 1; fi
	@grep '^arm check: violation forced' $(ARM_COPY)/arm.log
	@echo "check-arm-bad: the forced violation went unreported, failed as expected"
