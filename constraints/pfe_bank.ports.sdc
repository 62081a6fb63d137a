# -----------------------------------------------------------------------------
# pfe_bank.ports.sdc  Bank partition uncertainty, derates and port timing
# -----------------------------------------------------------------------------

# The mode's file creates clk and sets clk_period (ps) before this file.

# =============================================================================
# Clock margins
# =============================================================================

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# =============================================================================
# Derates
# =============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The request buffer macros have a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# =============================================================================
# Port drivers and loads
# =============================================================================

# Left out while a view of the placed partition is written, because the view
# would count the driver into every arc.
if {![info exists ::timing_views] || !$::timing_views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

set_load 10 [all_outputs]

# =============================================================================
# Port budgets
# =============================================================================

# Every bank port is registered at its pin, so the bank keeps 40% of the
# period and leaves 60% to the wire, which runs up to about 370 um along the
# band, and to the register at its other end.
set outside_share 0.60

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_max [expr {$outside_share * $clk_period}]

# lookup lanes and stall
set lookup_in [get_ports {lk_valid lk_line lk_mask lk_prio lk_tile lk_slice lk_bank}]
set_input_delay  {*}$outside -max $outside_max $lookup_in
set_input_delay  {*}$outside -min 0            $lookup_in
set_output_delay {*}$outside -max $outside_max [get_ports lk_stall]
set_output_delay {*}$outside -min 0            [get_ports lk_stall]

# bids, grants, refusals and credit returns
set bid_out [get_ports {bid_valid bid_slice bid_seq}]
set grant_in [get_ports {gnt_valid gnt_slot gnt_lane refuse cret_valid cret_slice}]
set_output_delay {*}$outside -max $outside_max $bid_out
set_output_delay {*}$outside -min 0            $bid_out
set_input_delay  {*}$outside -max $outside_max $grant_in
set_input_delay  {*}$outside -min 0            $grant_in

# request, landed, acknowledge and fill chains
set chain_in [get_ports {rq_in_valid rq_in_word ld_in ak_in fl_in}]
set chain_out [get_ports {rq_out_valid rq_out_word ld_out ak_out fl_out}]
set_input_delay  {*}$outside -max $outside_max $chain_in
set_input_delay  {*}$outside -min 0            $chain_in
set_output_delay {*}$outside -max $outside_max $chain_out
set_output_delay {*}$outside -min 0            $chain_out

# reset, registered at the pin like the data
set_input_delay  {*}$outside -max $outside_max [get_ports rst]
set_input_delay  {*}$outside -min 0            [get_ports rst]

# scan chains
set_input_delay  {*}$outside -max $outside_max [get_ports scan_in]
set_input_delay  {*}$outside -min 0            [get_ports scan_in]
set_output_delay {*}$outside -max $outside_max [get_ports scan_out]
set_output_delay {*}$outside -min 0            [get_ports scan_out]

# =============================================================================
# Static inputs
# =============================================================================

# bank_id is tied to a constant for each instance at the top and never
# changes while the clock runs. It is bounded to one period, so that the
# placer keeps its fan-out compact. The zero input delay only ties its paths
# to clk, so that its loads count as constrained.
set_input_delay {*}$outside 0 [get_ports bank_id]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports bank_id]

# A constant input has no hold check to meet.
set_false_path -hold -from [get_ports bank_id]
