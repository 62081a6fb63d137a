# The specification's limits for the top level (pfe_top), base and reduced revisions alike

kind = "block"
kit = "asap7"

# twice the specification's estimate of 36,000 cells at the top
cells = 72000

# the 3% static drop per rail is shared out, 1% in the bank and 2% at the top
[limits]
ir_drop_pct = 2.0

# the top routes to M7
[routing]
top_layer = "M7"

# core clock, 1.05 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

# register ring, 125 MHz, asynchronous to the core clock
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets. The specification gives each port group the share of the
# period that the block may use, so the outside delay is the rest of it.

# descriptor in, 45% inside
[[timing.port]]
name = "desc_*"
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# tile retire out, 40% inside
[[timing.port]]
name = "retire_*"
modes = ["func"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# L2 requests out, 50% inside
[[timing.port]]
name = "req_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# slice credits in, 50% inside
[[timing.port]]
name = "credit_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# fill completions in, 45% inside
[[timing.port]]
name = "fill_*"
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# ring ports, 40% of the ring period inside
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Throughput. The sustained workload prints FIGURE lines_per_kcycle (lines
# accepted per 1000 cycles in steady state), FIGURE entries_per_bank and
# FIGURE round_trip_cycles (request pins to fill pins in the crossbar model).
# The bound is the lesser of two lines a cycle and six times the entries per
# bank over the round trip, met to three significant figures.
[[goal]]
figure = "bench_round_trip_cycles"
min = 190
max = 190

[[goal]]
figure = "throughput_margin_per_kcycle"
value = "bench_lines_per_kcycle - 1000 * min(2, 6 * bench_entries_per_bank / bench_round_trip_cycles)"
min = -5

# Outline at RTL freeze, base and reduced revisions alike. Six frozen banks
# at 62% in one row, channels of at most 12 um and a band of about 15% of the
# height give about 937 by 134 um at 7:1, 125,400 um2. The bound allows a
# band of up to 15.5% of the height. The reduced revision is 4% shorter.
[[goal]]
figure = "die_area_um2"
max = 127000

[[goal]]
figure = "outline_aspect"
value = "die_width_um / die_height_um"
min = 6.5
max = 7.6
