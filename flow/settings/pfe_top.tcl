# ------------------------------------------------------------------------------
# pfe_top.tcl  Layout settings of the top level
# ------------------------------------------------------------------------------

# SLVT cells are left to timing repair, for the credit loop, which missed with
# LVT alone by 113 ps at global route (run R15). The floorplan check holds
# their share to the specification's 32%.
set threshold_flavors  {R L SL}
set dont_use_cells     {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDF* ICG*}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set core_margin          0.54
set site_name          asap7sc7p5t
set row_height           0.27

# six banks in one row under the band, the eastern three mirrored
set banks                6
set bank_settings      [interp create]
$bank_settings eval [list source [file join [file dirname [info script]] pfe_bank.tcl]]
set bank_width         [$bank_settings eval set die_width]
set bank_height        [$bank_settings eval set die_height]
interp delete $bank_settings

# The channel and the edge margin are each 0.024 um off the M5 grid, as the
# bank width is, so that both plain and mirrored banks keep their pins on the
# top's tracks.
set channel_width       11.88
set side_channel_width   6.504
set edge_margin          2.688
set bank_bottom          2.16
set macro_halo           1.08

# The band takes 15% of the height above the banks, in whole rows. Its long
# wires also run on M6 over the banks, which keep that layer free of their
# own signals. The reduced revision gives up 4% of the height at the north
# edge.
set band_share           0.177
set strip_share          0.04
# Bank origins from the west, with the centre channel between the third and
# fourth bank and narrower channels between the others.
set bank_origins {}
set x $edge_margin
for {set bank 0} {$bank < $banks} {incr bank} {
  lappend bank_origins $x
  set x [expr {$x + $bank_width + ($bank == $banks / 2 - 1 ? $channel_width : $side_channel_width)}]
}
set die_width          [format %.3f [expr {$x - $side_channel_width + $edge_margin}]]
set base_height        [format %.3f [expr {round(($bank_bottom + $bank_height) / (1 - $band_share) / $row_height) * $row_height}]]

# revision, base or reduced
set revision           [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "base"}]
if {$revision ni {base reduced}} {
  error "revision $revision: base or reduced"
}

# The strip is rounded up to the 1 nm grid, so the neighbour gets at least
# its 4%. Banks, rows and pins below it stay where the base has them.
set strip_height       [format %.3f [expr {ceil($strip_share * $base_height * 1000) / 1000}]]
set die_height         $base_height
if {$revision eq "reduced"} {
  set die_height       [format %.3f [expr {$base_height - $strip_height}]]
}
set band_height        [format %.3f [expr {$die_height - $bank_bottom - $bank_height}]]

# The centre channel holds rows from the core's south edge up to the band, so
# that its rows and the band's join without a gap. The L2 port registers sit
# at its south end under the request, credit and fill pins, and the fill
# decode and the credit and request stages between them and the band find
# room along it.
set channel_rows_height [expr {$bank_bottom + $bank_height - $core_margin}]

set tap_cell           TAPCELL_ASAP7_75t_R
set tap_distance        25

set pin_layer_hor      M6
set pin_layer_ver      M7

# north pins above the band centre, L2 pins under the centre channel, ring
# pins on the sides below the strip that the reduced outline gives up
set north_pins         {desc_* retire_* scan_* clk rst_n}
set north_span          80.0

# Each bank's chains enter and leave at pins above that bank, so that no scan
# wire runs half the band. From the centre, the wire to u_bank0 missed the
# functional period by 105 ps after the clock tree (run R14). The top's own
# chains keep their pins at the centre.
set bank_scan_chains     8
set scan_pin_span       40.0
set south_pins         {req_* credit_* fill_*}
set south_span          40.0
set west_pins          {ring_in_* ring_clk ring_rst_n}
set east_pins          {ring_out_*}
set side_pin_low       [expr {$bank_bottom + $bank_height + 2 * $macro_halo}]
set side_pin_high      [expr {(0.99 - $strip_share) * $base_height}]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set scan_flop_from     {DFFHQNx1_* DFFHQNx2_* DFFHQNx3_*}
set scan_flop_to       SDFHx1
set scan_chain_clocks  {clk clk clk ring_clk}
set scan_sync_stages   {*first_stage*}
set scan_band_height     2.16

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set supply_pin_layer   M9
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
set m7_width             0.544
set m7_spacing           0.544
set m7_pitch            10.8
set m7_offset            2.0
# M8 and M9 carry no signal, so they take wide straps at a short pitch. With
# 1.6 um straps at 16 um the mesh between the bump sites gave most of the
# drop (run R22). M8 is at its widest.
set m8_width             2.0
set m8_spacing           1.0
set m8_pitch             6.0
set m8_offset            1.0
set m9_width             2.0
set m9_spacing           1.0
set m9_pitch             6.0
set m9_offset            1.0
set m6_m7_cut_pitch      0.078
set m8_m9_cut_pitch      0.114
set m8_resistance        8.4e-3
set m9_resistance        8.9e-3

# bump sites, VDD and VSS alternating
set bump_pitch          50.0
set bump_size           16.0
set bump_x0             25.0
set bump_y0             27.5

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# The band is a fifth full. At 0.70 the placer spread the units along the
# band towards the six banks' pins and the credit loop missed by 107 ps. At
# 0.90 they stay together, and the band of 17.7% still routes (runs R27, R39).
set place_density        0.90
set routing_layers     M2-M7
set clock_layers       M4-M7

# Port registers, fenced along the edge of their pins. The regions are kept
# at 30% so that the input registers' hold cells fit beside them, which at
# 50% found no room (run R16).
set port_region_density  0.30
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

# The banks' clock pins stay on the tree, which balances them by the insertion
# delay of their timing views.
set clock_buffers      {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer  BUFx12f_ASAP7_75t_R
set clock_wire_layer   M5
set macro_clock_pins   {}

# The credit loop's registers hang on one buffer at their centre, so that
# launch and capture share the tree down to it. Split at the die's centre,
# the loop lost 152 ps to skew after global routing (run R37).
set credit_loop_cells  {u_arbiter.credit_* u_arbiter.low_q* u_arbiter.high_q* u_arbiter.take*
                        u_arbiter.busy* u_arbiter.gnt_* u_arbiter.pointer*}

# The top's own clock pins hang on one buffer this far inside the clock pin,
# so that the banks' clock pins take a branch of their own from the root and
# the top's tree below it stays shallow.
set top_branch_inset    10.0

# Useful skew in the ECO stage: a register that starts at least this many
# setup misses, with this much slack (ps) on its own inputs. After the
# credit loop's own branch, the last misses of run R46 were single paths.
set skew_min_paths       1
set skew_input_room    100

# The ECO stage keeps this share (%) of each slew limit in hand, because
# routed wires came out slower: 70 scan-enable pins of the tracker ended at
# 346 ps against 320 ps (run R41). At global route a margin changed the
# repair's buffering and cost the top's setup.
set slew_margin         15
set port_buffer_cell   BUFx2_ASAP7_75t_R

# repair after the tree, setup at SS and hold at FF
set hold_margin         10
set setup_margin         5

# Setup kept in hand (ps) by the ECO stage's repair. Its hold buffers and the
# new wires took 24 ps from the +5 ps that the repair had reached (run R47).
set eco_setup_margin    25

# repair rounds of the ECO stage
set eco_rounds           2

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# The band's horizontal layers carry every long wire of the top, so they keep
# more of their tracks for global routing than in the bank.
set route_layer_adjustment {M2 0.15 M3 0.1 M4 0.1 M5 0.05 M6 0.05 M7 0.05}
set route_iterations     64

# Detailed routing starts only from a global route without overflow and with
# setup within this many ps of met. The top's floor is lower than the bank's.
# A new session reads the global route 20 to 35 ps worse than the stage that
# made it (runs R17, R40), and the estimate takes the long lanes to the end
# banks at the layers' plain width, though they are routed wide: the lookup
# to u_bank0 read -116 ps at global route and -7 ps routed (run R37).
set route_slack_floor -120

# The reduced top is judged at global route with the nets of its late paths
# held short (flow/global_route.tcl), and is not repaired there, so its floor
# stands lower. The held routes of runs R101 and R108 read -233.7 ps, routed
# in detail at -91.4 and -90.9 ps, and the router's repair in the ECO stage
# came from there to -23.4 and -16.1 ps (R105, R108). The floor keeps out a
# global route that misses by more than those.
if {$revision eq "reduced"} {
  set route_slack_floor -250
}

# Nets of the reduced top's late paths: the worst paths of up to this many
# ends that miss setup after the first global route, and the greatest length
# of each of their nets, as a factor of the half perimeter of its pins plus
# a length in um. A factor of 1.25 and 8 um gave -23.4 ps after the ECO
# stage (R105), 1.1 and 5 um -16.1 ps (R108).
set held_path_count   5000
set held_net_factor    1.1
set held_net_extra     5

# ------------------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------------------

# Each flavor's rows take fillers of their own implant.
set filler_cells       [concat {*}[lmap vt $threshold_flavors {
  list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}]]
set gds_files          {asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds}
set gds_allow_empty    {fakeregfile_*}
