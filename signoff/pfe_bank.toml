# -----------------------------------------------------------------------------
# pfe_bank.toml  Sign-off configuration of the bank partition
# -----------------------------------------------------------------------------

include = "signoff/pfe_bank.limits.toml"
design = "designs/pfe_bank.json"

# the timing audit of 70,000 nets took 89 minutes (run R18)
patience = 3

# build folder (-D build=FOLDER for a build outside the checkout)
[vars]
build = "build"

[files]
synth = "$build/pfe_bank/synth.v"
def   = "$build/pfe_bank/final.def"
gds   = "$build/pfe_bank/final.gds"

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/pfe_bank.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pfe_bank.shift.sdc"]

# =============================================================================
# Port budgets
# =============================================================================

# Every bank port is registered at its pin. The bank keeps 40% of the period
# and leaves the rest to the band wire and the register at its other end.
[[timing.port]]
name       = "*"
input_pct  = [0, 60]
output_pct = [0, 60]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 10

# =============================================================================
# Macros
# =============================================================================

# request buffer, typical view only
[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.sv"]

# =============================================================================
# Scan and static inputs
# =============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chained in the layout; the RTL ties scan_out low"

[[crossing]]
scheme = "static"
from   = ["bank_id"]
reason = "tied to a constant for each bank instance at the top"

# =============================================================================
# Register pairing
# =============================================================================

[[retimed]]
registers = ["u_issue.delay_lane*"]
reason    = "The grant delay line of u_issue is an unpacked array whose element 0 is the grant input, driven by a continuous assignment. The check's RTL reader cannot make such an array a memory and flattens it to a vector with element k at bit 4-k, so it names the stages of delay_lane in reverse and pairs each with the wrong next state. Synthesis keeps every stage under its element's name with the RTL's next state, and the equiv check and the equivalence job prove the netlist."

# =============================================================================
# Power
# =============================================================================

[power]
mode = "func"
