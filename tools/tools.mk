# -----------------------------------------------------------------------------
# tools.mk  Tool commands and options for the flow
# -----------------------------------------------------------------------------

THREADS      ?= 8

# synthesis
SYNTH        ?= gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN     = $(SYNTH) --run-record $(1).run.json $(SYNTH_SCRIPT)

# place and route
PNR          ?= laypnr
PNR_RUN       = $(PNR) -no_init -no_splash -exit -threads $(THREADS)

# the place-and-route tool's own settings for a level and stage, sourced by
# the stage scripts as LEVEL_STAGE.tcl
FLOW_HOOKS   := tools/hooks

# clock tree options of the place-and-route tool itself
# The skew bound keeps the tree builder from spending skew on timing, and the
# top's tree is built without timing, which cut its hold misses by a factor of
# five in the trial runs. The top's branch buffers get no copies, which
# would split the credit loop over the tree again, and its sink clusters
# stay within 20 um, so that the leaves' wires grow little in routing.
CTS_OPTIONS_pfe_bank := -max_skew 25 -max_sink_slew 70
CTS_OPTIONS_pfe_top  := -max_skew 25 -max_sink_slew 70 -no_timing -no_gate_clones \
                        -sink_clustering_max_diameter 20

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
