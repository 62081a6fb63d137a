# ------------------------------------------------------------------------------
# checks.mk  Flat timing and port clocks across the hierarchy
# ------------------------------------------------------------------------------

# The top's routed netlist and parasitics with those of the bank, whose six
# instances each take a copy of the bank's parasitics. Each corner is timed in
# a session of its own.
FLAT_TOP_NETLIST  ?= $(BUILD)/pfe_top/final.v
FLAT_TOP_SPEF     ?= $(BUILD)/pfe_top/final.spef
FLAT_BANK_NETLIST ?= $(BUILD)/pfe_bank/final.v
FLAT_BANK_SPEF    ?= $(BUILD)/pfe_bank/final.spef
FLAT_LEVEL        ?= pfe_top
FLAT_CORNERS      := SS FF
CHECKS_DIR         = $(BUILD)/checks

FLAT_INPUTS        = $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_BANK_NETLIST) $(FLAT_BANK_SPEF)
FLAT_ENV           = DESIGN=pfe_top LEVEL=$(FLAT_LEVEL) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
                     TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) PARTITION=pfe_bank \
                     PARTITION_NETLIST=$(FLAT_BANK_NETLIST) PARTITION_SPEF=$(FLAT_BANK_SPEF) \
                     REPORT_DIR=$(CHECKS_DIR)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# $(1) script, $(2) log name. Every corner runs, also after a failed one.
define flat_check
	@mkdir -p $(CHECKS_DIR)
	@status=0; for corner in $(FLAT_CORNERS); do \
	  log=$(CHECKS_DIR)/$(2).$$corner.log; \
	  $(FLAT_ENV) CORNER=$$corner $(PNR_RUN) $(1) > $$log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|OPEN|      |$(2) )' $$log || tail -n 20 $$log; \
	done; exit $$status
endef

.PHONY: flat-timing port-clocks
flat-timing: $(FLAT_INPUTS)
	$(call flat_check,scripts/flat_timing.tcl,flat_timing)

port-clocks: $(FLAT_INPUTS)
	$(call flat_check,scripts/port_clocks.tcl,port_clocks)

# ------------------------------------------------------------------------------
# Bad cases
# ------------------------------------------------------------------------------

# $(1) name, $(2) script, $(3) settings. The check must fail, and on each
# fault that the case's expected list holds. Faults of the real layout may
# fail besides.
define flat_bad_case
	@mkdir -p $(CHECKS_DIR)
	@if $(FLAT_ENV) CORNER=SS PENDING=/dev/null $(3) $(PNR_RUN) $(2) > $(CHECKS_DIR)/$(1).log 2>&1; then \
	  echo "$(1): the check passed a bad case"; exit 1; fi
	@while read -r fault; do \
	  grep -q "^$$fault:" $(CHECKS_DIR)/$(1).log || { echo "$(1): no '$$fault'"; tail -n 20 $(CHECKS_DIR)/$(1).log; exit 1; }; \
	done < tests/cases/$(1)/expected.txt
	@grep '^FAIL' $(CHECKS_DIR)/$(1).log
	@echo "$(1): failed as expected"
endef

# A bank's parasitics with every hundredth net left out, and a core clock
# far too fast
FLAT_BAD_SPEF = $(CHECKS_DIR)/flat_timing_bad.spef

.PHONY: flat-timing-bad port-clocks-bad
flat-timing-bad: $(FLAT_INPUTS)
	@mkdir -p $(CHECKS_DIR)
	python3 tests/cases/flat_timing_bad/drop_nets.py $(FLAT_BANK_SPEF) $(FLAT_BAD_SPEF)
	$(call flat_bad_case,flat_timing_bad,scripts/flat_timing.tcl,\
	  PARTITION_SPEF=$(FLAT_BAD_SPEF) SDC_DIR=tests/cases/flat_timing_bad MODES=func)
	@rm -f $(FLAT_BAD_SPEF)

# a share of the top's clock leaves slowed
port-clocks-bad: $(FLAT_INPUTS)
	$(call flat_bad_case,port_clocks_bad,scripts/port_clocks.tcl,SDC_DIR=tests/cases/port_clocks_bad)

# ------------------------------------------------------------------------------
# Reduced revision
# ------------------------------------------------------------------------------

# The reduced top with the same bank, its figures under keys of its own
.PHONY: flat-timing-reduced port-clocks-reduced
flat-timing-reduced port-clocks-reduced: %-reduced:
	$(MAKE) --no-print-directory $* FLAT_LEVEL=pfe_top_reduced CHECKS_DIR=$(CHECKS_DIR)/reduced \
	  FLAT_TOP_NETLIST=$(REDUCED)/final.v FLAT_TOP_SPEF=$(REDUCED)/final.spef
