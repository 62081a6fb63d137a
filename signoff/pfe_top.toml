# -----------------------------------------------------------------------------
# pfe_top.toml  Sign-off configuration of the top level
# -----------------------------------------------------------------------------

include = "signoff/pfe_top.limits.toml"
name    = "pfe_top-$variant"
design  = "designs/pfe_top.json"

# the bank's timing audit took 89 minutes on 70,000 nets (run R18)
patience = 3

# base or reduced revision, with the folder that the flow builds it in
# (signoff run ... -D variant=reduced -D layout=pfe_top_reduced), and the
# build folder (-D build=FOLDER for a build outside the checkout)
[vars]
variant = "base"
layout  = "pfe_top"
build   = "build"

[files]
synth = "$build/pfe_top/synth.v"
def   = "$build/$layout/final.def"
gds   = "$build/$layout/final.gds"

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/pfe_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pfe_top.shift.sdc"]

# =============================================================================
# Port budgets
# =============================================================================

# Ports that the specification gives no share, and every port in shift mode.
# Scan pins reach the far banks, so they keep 60% of the period inside.
[[timing.port]]
name       = "*"
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 10

# =============================================================================
# Macros
# =============================================================================

# request buffer inside each bank, typical view only
[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.sv"]

# hardened bank partition, views from its own build
[[macro]]
name = "pfe_bank"
lef  = "$build/pfe_bank/views/pfe_bank.lef"
gds  = "$build/pfe_bank/final.gds"
lib  = { slow = "$build/pfe_bank/views/pfe_bank.slow.lib", typical = "$build/pfe_bank/views/pfe_bank.typical.lib", fast = "$build/pfe_bank/views/pfe_bank.fast.lib" }

# =============================================================================
# Netlist structure
# =============================================================================

[[allow]]
what   = "unread_input"
names  = ["desc_data[251]", "desc_data[252]", "desc_data[253]", "desc_data[254]", "desc_data[255]"]
reason = "bits 255 to 251 of the descriptor are reserved and ignored (interface, descriptor format)"

# =============================================================================
# Scan, resets and crossings
# =============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chained in the layout; the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
reason = "outside pins, each sampled by its own two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.cfg_request", "u_regfile.cfg_acknowledge", "core_rst_stage"]
reason = "request and acknowledge of the four-phase register handshake, and the core reset seen by the ring node, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.cfg_write", "u_ring_node.cfg_address", "u_ring_node.cfg_write_data", "u_regfile.cfg_read_data", "u_regfile.cfg_error", "u_regfile.cfg_in_reset"]
reason = "held stable while the request is up, and read only after the synchronized request or acknowledge is seen"

# =============================================================================
# Power
# =============================================================================

# Bump sites on a 50 um pitch for each rail, VDD and VSS offset by 25 um in x.
# Each site stands for a 16 um pad, fed at three points along its M9 strap.
# The table below is written by scripts/power_sources.tcl from the sites
# that the power grid stage finds (make power-sources), so it follows the
# outline. Edit the generator or the grid settings, not the table.
[power]
mode = "func"
sources.VDD = [
  ["M9", 28.540, 23.500], ["M9", 28.540, 27.500], ["M9", 28.540, 31.500], ["M9", 124.540, 23.500], ["M9", 124.540, 27.500], ["M9", 124.540, 31.500],
  ["M9", 220.540, 23.500], ["M9", 220.540, 27.500], ["M9", 220.540, 31.500], ["M9", 332.540, 23.500], ["M9", 332.540, 27.500], ["M9", 332.540, 31.500],
  ["M9", 428.540, 23.500], ["M9", 428.540, 27.500], ["M9", 428.540, 31.500], ["M9", 524.540, 23.500], ["M9", 524.540, 27.500], ["M9", 524.540, 31.500],
  ["M9", 620.540, 23.500], ["M9", 620.540, 27.500], ["M9", 620.540, 31.500], ["M9", 732.540, 23.500], ["M9", 732.540, 27.500], ["M9", 732.540, 31.500],
  ["M9", 828.540, 23.500], ["M9", 828.540, 27.500], ["M9", 828.540, 31.500], ["M9", 924.540, 23.500], ["M9", 924.540, 27.500], ["M9", 924.540, 31.500],
  ["M9", 76.540, 73.500], ["M9", 76.540, 77.500], ["M9", 76.540, 81.500], ["M9", 172.540, 73.500], ["M9", 172.540, 77.500], ["M9", 172.540, 81.500],
  ["M9", 268.540, 73.500], ["M9", 268.540, 77.500], ["M9", 268.540, 81.500], ["M9", 380.540, 73.500], ["M9", 380.540, 77.500], ["M9", 380.540, 81.500],
  ["M9", 476.540, 73.500], ["M9", 476.540, 77.500], ["M9", 476.540, 81.500], ["M9", 572.540, 73.500], ["M9", 572.540, 77.500], ["M9", 572.540, 81.500],
  ["M9", 668.540, 73.500], ["M9", 668.540, 77.500], ["M9", 668.540, 81.500], ["M9", 780.540, 73.500], ["M9", 780.540, 77.500], ["M9", 780.540, 81.500],
  ["M9", 876.540, 73.500], ["M9", 876.540, 77.500], ["M9", 876.540, 81.500], ["M9", 972.540, 73.500], ["M9", 972.540, 77.500], ["M9", 972.540, 81.500],
  ["M9", 28.540, 123.500], ["M9", 28.540, 127.500], ["M9", 28.540, 131.500], ["M9", 124.540, 123.500], ["M9", 124.540, 127.500], ["M9", 124.540, 131.500],
  ["M9", 220.540, 123.500], ["M9", 220.540, 127.500], ["M9", 220.540, 131.500], ["M9", 332.540, 123.500], ["M9", 332.540, 127.500], ["M9", 332.540, 131.500],
  ["M9", 428.540, 123.500], ["M9", 428.540, 127.500], ["M9", 428.540, 131.500], ["M9", 524.540, 123.500], ["M9", 524.540, 127.500], ["M9", 524.540, 131.500],
  ["M9", 620.540, 123.500], ["M9", 620.540, 127.500], ["M9", 620.540, 131.500], ["M9", 732.540, 123.500], ["M9", 732.540, 127.500], ["M9", 732.540, 131.500],
  ["M9", 828.540, 123.500], ["M9", 828.540, 127.500], ["M9", 828.540, 131.500], ["M9", 924.540, 123.500], ["M9", 924.540, 127.500], ["M9", 924.540, 131.500]
]
sources.VSS = [
  ["M9", 68.540, 23.500], ["M9", 68.540, 27.500], ["M9", 68.540, 31.500], ["M9", 180.540, 23.500], ["M9", 180.540, 27.500], ["M9", 180.540, 31.500],
  ["M9", 276.540, 23.500], ["M9", 276.540, 27.500], ["M9", 276.540, 31.500], ["M9", 372.540, 23.500], ["M9", 372.540, 27.500], ["M9", 372.540, 31.500],
  ["M9", 468.540, 23.500], ["M9", 468.540, 27.500], ["M9", 468.540, 31.500], ["M9", 580.540, 23.500], ["M9", 580.540, 27.500], ["M9", 580.540, 31.500],
  ["M9", 676.540, 23.500], ["M9", 676.540, 27.500], ["M9", 676.540, 31.500], ["M9", 772.540, 23.500], ["M9", 772.540, 27.500], ["M9", 772.540, 31.500],
  ["M9", 868.540, 23.500], ["M9", 868.540, 27.500], ["M9", 868.540, 31.500], ["M9", 980.540, 23.500], ["M9", 980.540, 27.500], ["M9", 980.540, 31.500],
  ["M9", 20.540, 73.500], ["M9", 20.540, 77.500], ["M9", 20.540, 81.500], ["M9", 132.540, 73.500], ["M9", 132.540, 77.500], ["M9", 132.540, 81.500],
  ["M9", 228.540, 73.500], ["M9", 228.540, 77.500], ["M9", 228.540, 81.500], ["M9", 324.540, 73.500], ["M9", 324.540, 77.500], ["M9", 324.540, 81.500],
  ["M9", 420.540, 73.500], ["M9", 420.540, 77.500], ["M9", 420.540, 81.500], ["M9", 532.540, 73.500], ["M9", 532.540, 77.500], ["M9", 532.540, 81.500],
  ["M9", 628.540, 73.500], ["M9", 628.540, 77.500], ["M9", 628.540, 81.500], ["M9", 724.540, 73.500], ["M9", 724.540, 77.500], ["M9", 724.540, 81.500],
  ["M9", 820.540, 73.500], ["M9", 820.540, 77.500], ["M9", 820.540, 81.500], ["M9", 932.540, 73.500], ["M9", 932.540, 77.500], ["M9", 932.540, 81.500],
  ["M9", 68.540, 123.500], ["M9", 68.540, 127.500], ["M9", 68.540, 131.500], ["M9", 180.540, 123.500], ["M9", 180.540, 127.500], ["M9", 180.540, 131.500],
  ["M9", 276.540, 123.500], ["M9", 276.540, 127.500], ["M9", 276.540, 131.500], ["M9", 372.540, 123.500], ["M9", 372.540, 127.500], ["M9", 372.540, 131.500],
  ["M9", 468.540, 123.500], ["M9", 468.540, 127.500], ["M9", 468.540, 131.500], ["M9", 580.540, 123.500], ["M9", 580.540, 127.500], ["M9", 580.540, 131.500],
  ["M9", 676.540, 123.500], ["M9", 676.540, 127.500], ["M9", 676.540, 131.500], ["M9", 772.540, 123.500], ["M9", 772.540, 127.500], ["M9", 772.540, 131.500],
  ["M9", 868.540, 123.500], ["M9", 868.540, 127.500], ["M9", 868.540, 131.500], ["M9", 980.540, 123.500], ["M9", 980.540, 127.500], ["M9", 980.540, 131.500]
]
