# -----------------------------------------------------------------------------
# pfe_top.ports.sdc  Top-level uncertainty, derates, ports and crossings
# -----------------------------------------------------------------------------

# The mode's file creates clk and ring_clk and sets clk_period and
# ring_period (ps) before this file.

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

# =============================================================================
# Port drivers and loads
# =============================================================================

# Left out while a timing view of the placed block is written, because the
# view would count the driver into every arc.
if {![info exists ::timing_views] || !$::timing_views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# =============================================================================
# Core clock ports
# =============================================================================

# Each share below is the part of the period left outside the block, the
# rest of the specification's budget for that port group.
set core [at_mean_arrival clk]

# descriptor, 45% inside
set desc_in [get_ports {desc_valid desc_data}]
set_input_delay  {*}$core -max [expr {0.55 * $clk_period}] $desc_in
set_input_delay  {*}$core -min 0                           $desc_in
set_output_delay {*}$core -max [expr {0.55 * $clk_period}] [get_ports desc_ready]
set_output_delay {*}$core -min 0                           [get_ports desc_ready]

# tile retire, 40% inside
set retire_out [get_ports {retire_valid retire_tag}]
set_output_delay {*}$core -max [expr {0.60 * $clk_period}] $retire_out
set_output_delay {*}$core -min 0                           $retire_out

# L2 requests, 50% inside
set req_out [get_ports {req_valid req_data}]
set_output_delay {*}$core -max [expr {0.50 * $clk_period}] $req_out
set_output_delay {*}$core -min 0                           $req_out

# slice credits, 50% inside
set credit_in [get_ports {credit_valid credit_slice}]
set_input_delay  {*}$core -max [expr {0.50 * $clk_period}] $credit_in
set_input_delay  {*}$core -min 0                           $credit_in

# fill completions, 45% inside
set fill_in [get_ports {fill_valid fill_tag}]
set_input_delay  {*}$core -max [expr {0.55 * $clk_period}] $fill_in
set_input_delay  {*}$core -min 0                           $fill_in

# =============================================================================
# Ring clock ports
# =============================================================================

set ring [at_mean_arrival ring_clk]

# ring in and out, 40% inside
set ring_in [get_ports {ring_in_valid ring_in_data}]
set ring_out [get_ports {ring_out_valid ring_out_data}]
set_input_delay  {*}$ring -max [expr {0.60 * $ring_period}] $ring_in
set_input_delay  {*}$ring -min 0                            $ring_in
set_output_delay {*}$ring -max [expr {0.60 * $ring_period}] $ring_out
set_output_delay {*}$ring -min 0                            $ring_out

# =============================================================================
# Scan ports
# =============================================================================

# Chains 0 to 50 shift on clk and chain 51 on ring_clk. Scan pins reach the
# far banks, so they leave 40% of the period outside.
set ring_chain 51
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}

set_input_delay  {*}$core -max [expr {0.40 * $clk_period}] [get_ports $core_scan_in]
set_input_delay  {*}$core -min 0                           [get_ports $core_scan_in]
set_output_delay {*}$core -max [expr {0.40 * $clk_period}] [get_ports $core_scan_out]
set_output_delay {*}$core -min 0                           [get_ports $core_scan_out]

set_input_delay  {*}$ring -max [expr {0.40 * $ring_period}] [get_ports "scan_in\[$ring_chain\]"]
set_input_delay  {*}$ring -min 0                            [get_ports "scan_in\[$ring_chain\]"]
set_output_delay {*}$ring -max [expr {0.40 * $ring_period}] [get_ports "scan_out\[$ring_chain\]"]
set_output_delay {*}$ring -min 0                            [get_ports "scan_out\[$ring_chain\]"]

# =============================================================================
# Reset inputs
# =============================================================================

# Both reset pins are asynchronous and reach only their two-flop
# synchronizers. Each is bounded to one period of the clock that samples it.
# The zero input delays only tie their paths to that clock, so that the
# synchronizers' inputs count as constrained.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
set_max_delay $clk_period  -ignore_clock_latency -from [get_ports rst_n]
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]

# The synchronizers resolve the reset's timing, so there is no hold check.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# =============================================================================
# Ring to core crossing
# =============================================================================

# Register reads and writes cross between the ring node and the register
# file by a four-phase handshake on two-flop synchronizers, and address and
# data are held stable while the request is up. A bound of one core period,
# well under the two-cycle synchronizer latency, keeps the data ahead of its
# request at the far side.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

# The two clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
