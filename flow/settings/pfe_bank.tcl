# ------------------------------------------------------------------------------
# pfe_bank.tcl  Layout settings of the bank partition
# ------------------------------------------------------------------------------

set threshold_flavors  {R L SL}
set dont_use_cells     {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDF* ICG* *_SL}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# 76 entries: 9,390 um2 of cells from synthesis, about 9,700 with scan flops
# and taps, at 62% over the rows beside the register files. The width is
# 0.024 um off the M5 grid, so that mirrored copies at the top land on track.
set die_width          148.392
set die_height         118.80
set core_margin          2.16
set site_name          asap7sc7p5t

# Both register files stand in the south-west corner, mirrored so that their
# pins face east. The gap between them is a routing channel for the pins of
# the western one, and holds no rows.
set macro_orientation  MY
set macro_gap            4.32
set macro_halo           2.16

set tap_cell           TAPCELL_ASAP7_75t_R
set tap_distance        25

set pin_layer_hor      M4
set pin_layer_ver      M5

# north edge, centred on the lookup and bid logic
set north_pins         {clk rst bank_id* scan_* lk_* bid_* gnt_* refuse* cret_*}
set north_span          50.0

# chains: each row pairs a west pin with an east pin at the same height, so
# that neighbouring banks line up across a channel
set chain_pins {
  rq_in_valid  rq_out_valid
  rq_in_word   rq_out_word
  ld_in        ld_out
  ak_in        ak_out
  fl_out       fl_in
}
set chain_pin_top      114.492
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

set place_density        0.70
set routing_layers     M2-M6
set clock_layers       M4-M6

# port registers, fenced along the edge of their pins
set port_region_density  0.50
set port_region_margin   2.0
set port_region_step     0.54

# setup repair at placement
set repair_tns_share    100
set repair_passes        10
