# ------------------------------------------------------------------------------
# pfe_bank.tcl  Layout settings of the bank partition
# ------------------------------------------------------------------------------

set threshold_flavors  {R L SL}
set dont_use_cells     {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDF* ICG* *_SL}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# 76 entries: 8,915 um2 of cells with scan flops and taps at 62% over the
# rows beside the register files. Six banks, their channels and a band of 15%
# of the height give the die its 7:1 shape. The width is a whole number of
# sites and 0.024 um off the M5 grid, so that mirrored copies at the top land
# on track, and the height is a whole number of rows.
set die_width          144.936
set die_height         112.05
set core_margin          2.16
set site_name          asap7sc7p5t

# Both register files stand one above the other along the west edge, from the
# south-west corner, mirrored so that their pins face east, towards the logic.
# Side by side, the western one could reach its pins only through the gap
# between them on M5, since M6 is kept free of the bank's signals.
set macro_orientation  MY
set macro_gap            2.16
set macro_halo           2.16

set tap_cell           TAPCELL_ASAP7_75t_R
set tap_distance        25

set pin_layer_hor      M4
set pin_layer_ver      M5

# North edge, near the east end, so that the lookup, bid, grant and credit
# pins face the die's centre in every bank. The banks east of the centre are
# mirrored. In a span of 22 um the grant register stood in the corner, far
# from the queues' clock gates that it enables, and the bank missed setup by
# 33 ps at global route against 7 ps with this span (runs B24, B25).
set north_pins         {clk rst bank_id* scan_* lk_* bid_* gnt_* refuse* cret_*}
set north_span          50.0
set north_east_margin   6.0

# chains: each row pairs a west pin with an east pin at the same height, so
# that neighbouring banks line up across a channel
set chain_pins {
  rq_in_valid  rq_out_valid
  rq_in_word   rq_out_word
  ld_in        ld_out
  ak_in        ak_out
  fl_out       fl_in
}
set chain_pin_top      107.742

# The abstract keeps M6 blocked over a strip along the north edge, so that
# the top reaches the north pins down M5 from the band. With M6 open there,
# the top's router landed vias from M6 on the pins and broke the end-of-line
# and short rules between neighbouring pins (run R36).
set north_m6_keepout     1.0
set chain_pin_pitch      0.144

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set scan_flop_from     {DFFHQNx1_* DFFHQNx2_* DFFHQNx3_*}
set scan_flop_to       SDFHx1
set scan_sync_stages   {*first_stage*}
set scan_band_height     2.16

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set supply_pin_layer   M6
set rail_width           0.018
set rail_pitch           0.54
set m5_width             0.12
set m5_spacing           0.072
set m5_pitch             5.4
set m5_offset            0.3
set m6_width             0.288
set m6_spacing           0.096
set m6_pitch             5.4
set m6_offset            0.513
set macro_m5_pitch       2.16
set macro_m5_offset      0.6

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# M6 carries only the supply straps and pins, so that the top can route its
# long band wires over the banks.
set place_density        0.70
set routing_layers     M2-M5
set clock_layers       M4-M5

# port registers, fenced along the edge of their pins
set port_region_density  0.50
set port_region_margin   2.0
set port_region_step     0.54

# tied block inputs, at most this many pins a tie cell
set tie_group_pins      12

# setup repair at placement
set repair_tns_share    100
set repair_passes        10

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

set clock_buffers      {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer  BUFx12f_ASAP7_75t_R
set clock_wire_layer   M5

# The register files' clock pins are taken off the clock net while the tree is
# built and joined to the nearest register leaf after it, because the tree
# builder would otherwise give them a branch of their own with its own delay.
set macro_clock_pins   {rclk wclk}

# slew limits kept in hand (%) in the ECO stage
set slew_margin          0
set port_buffer_cell   BUFx2_ASAP7_75t_R

# repair after the tree, setup at SS and hold at FF
set hold_margin         10
set setup_margin         5

# setup kept in hand (ps) by the ECO stage's repair
set eco_setup_margin     5

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set route_layer_adjustment {M2 0.3 M3 0.2 M4 0.2 M5 0.1}
set route_iterations     64

# Detailed routing starts only from a global route without overflow and with
# setup within this many ps of met.
set route_slack_floor  -20

# ------------------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------------------

# Each flavor's rows take fillers of their own implant.
set filler_cells       [concat {*}[lmap vt $threshold_flavors {
  list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}]]
set gds_files          {asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds}
set gds_allow_empty    {fakeregfile_*}
