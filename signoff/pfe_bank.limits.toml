# The specification's limits for one bank partition (pfe_bank)

kind = "block"
kit = "asap7"

# twice the specification's estimate of 42,000 cells a bank at 64 entries
cells = 84000

# the 3% static drop per rail is shared out, 1% in the bank and 2% at the top
[limits]
ir_drop_pct = 1.0

# partitions route to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# each SRAM macro counts 3 mW in the drop analysis
[power]
macro_mw.fakeregfile_128x64 = 3.0

# core clock, 1.05 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze. The frozen RTL's bank (58,639 cells, 8,915 um2 after
# the scan swap) fills 16,224 um2 at the specification's 62% starting
# utilization, with its two macros, their halos and the core margins.
[[goal]]
figure = "die_area_um2"
max = 16500
