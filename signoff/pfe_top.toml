# -----------------------------------------------------------------------------
# pfe_top.toml  Sign-off configuration of the top level
# -----------------------------------------------------------------------------

# Each revision adds a file of its own: the reduced one holds its [frozen]
# table against the base and its own targets.
include = ["signoff/pfe_top.limits.toml", "signoff/pfe_top.$variant.toml"]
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
  ["M9", 28.540, 23.500], ["M9", 28.540, 27.500], ["M9", 28.540, 31.500], ["M9", 22.540, 23.500], ["M9", 22.540, 27.500], ["M9", 22.540, 31.500],
  ["M9", 130.540, 23.500], ["M9", 130.540, 27.500], ["M9", 130.540, 31.500], ["M9", 124.540, 23.500], ["M9", 124.540, 27.500], ["M9", 124.540, 31.500],
  ["M9", 118.540, 23.500], ["M9", 118.540, 27.500], ["M9", 118.540, 31.500], ["M9", 232.540, 23.500], ["M9", 232.540, 27.500], ["M9", 232.540, 31.500],
  ["M9", 226.540, 23.500], ["M9", 226.540, 27.500], ["M9", 226.540, 31.500], ["M9", 220.540, 23.500], ["M9", 220.540, 27.500], ["M9", 220.540, 31.500],
  ["M9", 328.540, 23.500], ["M9", 328.540, 27.500], ["M9", 328.540, 31.500], ["M9", 322.540, 23.500], ["M9", 322.540, 27.500], ["M9", 322.540, 31.500],
  ["M9", 430.540, 23.500], ["M9", 430.540, 27.500], ["M9", 430.540, 31.500], ["M9", 424.540, 23.500], ["M9", 424.540, 27.500], ["M9", 424.540, 31.500],
  ["M9", 418.540, 23.500], ["M9", 418.540, 27.500], ["M9", 418.540, 31.500], ["M9", 532.540, 23.500], ["M9", 532.540, 27.500], ["M9", 532.540, 31.500],
  ["M9", 526.540, 23.500], ["M9", 526.540, 27.500], ["M9", 526.540, 31.500], ["M9", 520.540, 23.500], ["M9", 520.540, 27.500], ["M9", 520.540, 31.500],
  ["M9", 628.540, 23.500], ["M9", 628.540, 27.500], ["M9", 628.540, 31.500], ["M9", 622.540, 23.500], ["M9", 622.540, 27.500], ["M9", 622.540, 31.500],
  ["M9", 730.540, 23.500], ["M9", 730.540, 27.500], ["M9", 730.540, 31.500], ["M9", 724.540, 23.500], ["M9", 724.540, 27.500], ["M9", 724.540, 31.500],
  ["M9", 718.540, 23.500], ["M9", 718.540, 27.500], ["M9", 718.540, 31.500], ["M9", 832.540, 23.500], ["M9", 832.540, 27.500], ["M9", 832.540, 31.500],
  ["M9", 826.540, 23.500], ["M9", 826.540, 27.500], ["M9", 826.540, 31.500], ["M9", 820.540, 23.500], ["M9", 820.540, 27.500], ["M9", 820.540, 31.500],
  ["M9", 82.540, 73.500], ["M9", 82.540, 77.500], ["M9", 82.540, 81.500], ["M9", 76.540, 73.500], ["M9", 76.540, 77.500], ["M9", 76.540, 81.500],
  ["M9", 70.540, 73.500], ["M9", 70.540, 77.500], ["M9", 70.540, 81.500], ["M9", 178.540, 73.500], ["M9", 178.540, 77.500], ["M9", 178.540, 81.500],
  ["M9", 172.540, 73.500], ["M9", 172.540, 77.500], ["M9", 172.540, 81.500], ["M9", 280.540, 73.500], ["M9", 280.540, 77.500], ["M9", 280.540, 81.500],
  ["M9", 274.540, 73.500], ["M9", 274.540, 77.500], ["M9", 274.540, 81.500], ["M9", 268.540, 73.500], ["M9", 268.540, 77.500], ["M9", 268.540, 81.500],
  ["M9", 382.540, 73.500], ["M9", 382.540, 77.500], ["M9", 382.540, 81.500], ["M9", 376.540, 73.500], ["M9", 376.540, 77.500], ["M9", 376.540, 81.500],
  ["M9", 370.540, 73.500], ["M9", 370.540, 77.500], ["M9", 370.540, 81.500], ["M9", 478.540, 73.500], ["M9", 478.540, 77.500], ["M9", 478.540, 81.500],
  ["M9", 472.540, 73.500], ["M9", 472.540, 77.500], ["M9", 472.540, 81.500], ["M9", 580.540, 73.500], ["M9", 580.540, 77.500], ["M9", 580.540, 81.500],
  ["M9", 574.540, 73.500], ["M9", 574.540, 77.500], ["M9", 574.540, 81.500], ["M9", 568.540, 73.500], ["M9", 568.540, 77.500], ["M9", 568.540, 81.500],
  ["M9", 682.540, 73.500], ["M9", 682.540, 77.500], ["M9", 682.540, 81.500], ["M9", 676.540, 73.500], ["M9", 676.540, 77.500], ["M9", 676.540, 81.500],
  ["M9", 670.540, 73.500], ["M9", 670.540, 77.500], ["M9", 670.540, 81.500], ["M9", 778.540, 73.500], ["M9", 778.540, 77.500], ["M9", 778.540, 81.500],
  ["M9", 772.540, 73.500], ["M9", 772.540, 77.500], ["M9", 772.540, 81.500], ["M9", 880.540, 73.500], ["M9", 880.540, 77.500], ["M9", 880.540, 81.500],
  ["M9", 874.540, 73.500], ["M9", 874.540, 77.500], ["M9", 874.540, 81.500], ["M9", 868.540, 73.500], ["M9", 868.540, 77.500], ["M9", 868.540, 81.500],
  ["M9", 28.540, 123.500], ["M9", 28.540, 127.500], ["M9", 28.540, 131.500], ["M9", 22.540, 123.500], ["M9", 22.540, 127.500], ["M9", 22.540, 131.500],
  ["M9", 130.540, 123.500], ["M9", 130.540, 127.500], ["M9", 130.540, 131.500], ["M9", 124.540, 123.500], ["M9", 124.540, 127.500], ["M9", 124.540, 131.500],
  ["M9", 118.540, 123.500], ["M9", 118.540, 127.500], ["M9", 118.540, 131.500], ["M9", 232.540, 123.500], ["M9", 232.540, 127.500], ["M9", 232.540, 131.500],
  ["M9", 226.540, 123.500], ["M9", 226.540, 127.500], ["M9", 226.540, 131.500], ["M9", 220.540, 123.500], ["M9", 220.540, 127.500], ["M9", 220.540, 131.500],
  ["M9", 328.540, 123.500], ["M9", 328.540, 127.500], ["M9", 328.540, 131.500], ["M9", 322.540, 123.500], ["M9", 322.540, 127.500], ["M9", 322.540, 131.500],
  ["M9", 430.540, 123.500], ["M9", 430.540, 127.500], ["M9", 430.540, 131.500], ["M9", 424.540, 123.500], ["M9", 424.540, 127.500], ["M9", 424.540, 131.500],
  ["M9", 418.540, 123.500], ["M9", 418.540, 127.500], ["M9", 418.540, 131.500], ["M9", 532.540, 123.500], ["M9", 532.540, 127.500], ["M9", 532.540, 131.500],
  ["M9", 526.540, 123.500], ["M9", 526.540, 127.500], ["M9", 526.540, 131.500], ["M9", 520.540, 123.500], ["M9", 520.540, 127.500], ["M9", 520.540, 131.500],
  ["M9", 628.540, 123.500], ["M9", 628.540, 127.500], ["M9", 628.540, 131.500], ["M9", 622.540, 123.500], ["M9", 622.540, 127.500], ["M9", 622.540, 131.500],
  ["M9", 730.540, 123.500], ["M9", 730.540, 127.500], ["M9", 730.540, 131.500], ["M9", 724.540, 123.500], ["M9", 724.540, 127.500], ["M9", 724.540, 131.500],
  ["M9", 718.540, 123.500], ["M9", 718.540, 127.500], ["M9", 718.540, 131.500], ["M9", 832.540, 123.500], ["M9", 832.540, 127.500], ["M9", 832.540, 131.500],
  ["M9", 826.540, 123.500], ["M9", 826.540, 127.500], ["M9", 826.540, 131.500], ["M9", 820.540, 123.500], ["M9", 820.540, 127.500], ["M9", 820.540, 131.500]
]
sources.VSS = [
  ["M9", 79.540, 23.500], ["M9", 79.540, 27.500], ["M9", 79.540, 31.500], ["M9", 73.540, 23.500], ["M9", 73.540, 27.500], ["M9", 73.540, 31.500],
  ["M9", 67.540, 23.500], ["M9", 67.540, 27.500], ["M9", 67.540, 31.500], ["M9", 181.540, 23.500], ["M9", 181.540, 27.500], ["M9", 181.540, 31.500],
  ["M9", 175.540, 23.500], ["M9", 175.540, 27.500], ["M9", 175.540, 31.500], ["M9", 169.540, 23.500], ["M9", 169.540, 27.500], ["M9", 169.540, 31.500],
  ["M9", 277.540, 23.500], ["M9", 277.540, 27.500], ["M9", 277.540, 31.500], ["M9", 271.540, 23.500], ["M9", 271.540, 27.500], ["M9", 271.540, 31.500],
  ["M9", 379.540, 23.500], ["M9", 379.540, 27.500], ["M9", 379.540, 31.500], ["M9", 373.540, 23.500], ["M9", 373.540, 27.500], ["M9", 373.540, 31.500],
  ["M9", 367.540, 23.500], ["M9", 367.540, 27.500], ["M9", 367.540, 31.500], ["M9", 481.540, 23.500], ["M9", 481.540, 27.500], ["M9", 481.540, 31.500],
  ["M9", 475.540, 23.500], ["M9", 475.540, 27.500], ["M9", 475.540, 31.500], ["M9", 469.540, 23.500], ["M9", 469.540, 27.500], ["M9", 469.540, 31.500],
  ["M9", 577.540, 23.500], ["M9", 577.540, 27.500], ["M9", 577.540, 31.500], ["M9", 571.540, 23.500], ["M9", 571.540, 27.500], ["M9", 571.540, 31.500],
  ["M9", 679.540, 23.500], ["M9", 679.540, 27.500], ["M9", 679.540, 31.500], ["M9", 673.540, 23.500], ["M9", 673.540, 27.500], ["M9", 673.540, 31.500],
  ["M9", 667.540, 23.500], ["M9", 667.540, 27.500], ["M9", 667.540, 31.500], ["M9", 781.540, 23.500], ["M9", 781.540, 27.500], ["M9", 781.540, 31.500],
  ["M9", 775.540, 23.500], ["M9", 775.540, 27.500], ["M9", 775.540, 31.500], ["M9", 769.540, 23.500], ["M9", 769.540, 27.500], ["M9", 769.540, 31.500],
  ["M9", 877.540, 23.500], ["M9", 877.540, 27.500], ["M9", 877.540, 31.500], ["M9", 871.540, 23.500], ["M9", 871.540, 27.500], ["M9", 871.540, 31.500],
  ["M9", 31.540, 73.500], ["M9", 31.540, 77.500], ["M9", 31.540, 81.500], ["M9", 25.540, 73.500], ["M9", 25.540, 77.500], ["M9", 25.540, 81.500],
  ["M9", 19.540, 73.500], ["M9", 19.540, 77.500], ["M9", 19.540, 81.500], ["M9", 127.540, 73.500], ["M9", 127.540, 77.500], ["M9", 127.540, 81.500],
  ["M9", 121.540, 73.500], ["M9", 121.540, 77.500], ["M9", 121.540, 81.500], ["M9", 229.540, 73.500], ["M9", 229.540, 77.500], ["M9", 229.540, 81.500],
  ["M9", 223.540, 73.500], ["M9", 223.540, 77.500], ["M9", 223.540, 81.500], ["M9", 217.540, 73.500], ["M9", 217.540, 77.500], ["M9", 217.540, 81.500],
  ["M9", 331.540, 73.500], ["M9", 331.540, 77.500], ["M9", 331.540, 81.500], ["M9", 325.540, 73.500], ["M9", 325.540, 77.500], ["M9", 325.540, 81.500],
  ["M9", 319.540, 73.500], ["M9", 319.540, 77.500], ["M9", 319.540, 81.500], ["M9", 427.540, 73.500], ["M9", 427.540, 77.500], ["M9", 427.540, 81.500],
  ["M9", 421.540, 73.500], ["M9", 421.540, 77.500], ["M9", 421.540, 81.500], ["M9", 529.540, 73.500], ["M9", 529.540, 77.500], ["M9", 529.540, 81.500],
  ["M9", 523.540, 73.500], ["M9", 523.540, 77.500], ["M9", 523.540, 81.500], ["M9", 517.540, 73.500], ["M9", 517.540, 77.500], ["M9", 517.540, 81.500],
  ["M9", 631.540, 73.500], ["M9", 631.540, 77.500], ["M9", 631.540, 81.500], ["M9", 625.540, 73.500], ["M9", 625.540, 77.500], ["M9", 625.540, 81.500],
  ["M9", 619.540, 73.500], ["M9", 619.540, 77.500], ["M9", 619.540, 81.500], ["M9", 727.540, 73.500], ["M9", 727.540, 77.500], ["M9", 727.540, 81.500],
  ["M9", 721.540, 73.500], ["M9", 721.540, 77.500], ["M9", 721.540, 81.500], ["M9", 829.540, 73.500], ["M9", 829.540, 77.500], ["M9", 829.540, 81.500],
  ["M9", 823.540, 73.500], ["M9", 823.540, 77.500], ["M9", 823.540, 81.500], ["M9", 817.540, 73.500], ["M9", 817.540, 77.500], ["M9", 817.540, 81.500],
  ["M9", 79.540, 123.500], ["M9", 79.540, 127.500], ["M9", 79.540, 131.500], ["M9", 73.540, 123.500], ["M9", 73.540, 127.500], ["M9", 73.540, 131.500],
  ["M9", 67.540, 123.500], ["M9", 67.540, 127.500], ["M9", 67.540, 131.500], ["M9", 181.540, 123.500], ["M9", 181.540, 127.500], ["M9", 181.540, 131.500],
  ["M9", 175.540, 123.500], ["M9", 175.540, 127.500], ["M9", 175.540, 131.500], ["M9", 169.540, 123.500], ["M9", 169.540, 127.500], ["M9", 169.540, 131.500],
  ["M9", 277.540, 123.500], ["M9", 277.540, 127.500], ["M9", 277.540, 131.500], ["M9", 271.540, 123.500], ["M9", 271.540, 127.500], ["M9", 271.540, 131.500],
  ["M9", 379.540, 123.500], ["M9", 379.540, 127.500], ["M9", 379.540, 131.500], ["M9", 373.540, 123.500], ["M9", 373.540, 127.500], ["M9", 373.540, 131.500],
  ["M9", 367.540, 123.500], ["M9", 367.540, 127.500], ["M9", 367.540, 131.500], ["M9", 481.540, 123.500], ["M9", 481.540, 127.500], ["M9", 481.540, 131.500],
  ["M9", 475.540, 123.500], ["M9", 475.540, 127.500], ["M9", 475.540, 131.500], ["M9", 469.540, 123.500], ["M9", 469.540, 127.500], ["M9", 469.540, 131.500],
  ["M9", 577.540, 123.500], ["M9", 577.540, 127.500], ["M9", 577.540, 131.500], ["M9", 571.540, 123.500], ["M9", 571.540, 127.500], ["M9", 571.540, 131.500],
  ["M9", 679.540, 123.500], ["M9", 679.540, 127.500], ["M9", 679.540, 131.500], ["M9", 673.540, 123.500], ["M9", 673.540, 127.500], ["M9", 673.540, 131.500],
  ["M9", 667.540, 123.500], ["M9", 667.540, 127.500], ["M9", 667.540, 131.500], ["M9", 781.540, 123.500], ["M9", 781.540, 127.500], ["M9", 781.540, 131.500],
  ["M9", 775.540, 123.500], ["M9", 775.540, 127.500], ["M9", 775.540, 131.500], ["M9", 769.540, 123.500], ["M9", 769.540, 127.500], ["M9", 769.540, 131.500],
  ["M9", 877.540, 123.500], ["M9", 877.540, 127.500], ["M9", 877.540, 131.500], ["M9", 871.540, 123.500], ["M9", 871.540, 127.500], ["M9", 871.540, 131.500]
]
