# -----------------------------------------------------------------------------
# tools.mk  Tool commands and options for the flow
# -----------------------------------------------------------------------------

THREADS      ?= 4

# synthesis
SYNTH        ?= gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN     = $(SYNTH) --run-record $(1).run.json $(SYNTH_SCRIPT)

# place and route
PNR          ?= laypnr
PNR_RUN       = $(PNR) -no_init -no_splash -exit -threads $(THREADS)

# simulation
SIM          ?= poppy
SIM_RUN       = $(SIM) sim

# equivalence
EQUIV        ?= eqcheck
EQUIV_RUN     = $(EQUIV)

# versions, part of the stage stamps
TOOL_VERSIONS := $(shell $(SYNTH) --version 2>/dev/null; $(PNR) -version 2>/dev/null; \
                  $(SIM) --version 2>/dev/null; $(EQUIV) --version 2>/dev/null)

# tools on the path
.PHONY: check-tools
check-tools:
	@command -v $(SYNTH) $(PNR) $(SIM) $(EQUIV)
