# ===========================================================================
# analytics_engine.tcl : layout settings of the top level
# ===========================================================================

set level top

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

set macro_masters {fakeregfile_128x64}
set block_masters {analytics_pe}

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFASRHQN* DHLx* DLLx*}

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# Die width over height. The width follows the partitions; at 1.95 the
# partitions' south edge stays at y = 149.04 um, where it stood at 2.0 with
# partitions 2.16 um lower, so the strip south of them keeps its height
set die_aspect       1.95
set core_margin      2.16
set macro_grid_y     2.16
set macro_grid_x     0.054

# Blocks in one row under the north edge, on a multiple of the M3 and M5
# track pitches (0.036 and 0.048 um)
set block_channel    10.0
set block_grid_x     0.144
set block_channel_ceiling 12.0

# Read buffer in mirrored pairs at the centre of the strip; 2 x 210 pins
# escape through each pair's channel
set read_buffer_master     fakeregfile_128x64
set read_buffer_channel    12.0
set read_buffer_pair_space 10.0

# Pin columns halfway between the M5 tracks (pitch, offset), found by one pin
set read_buffer_pin_track  {0.048 0.012}
set read_buffer_pin        {wdata_in[0]}

# No M4 to M5 via from the pin column's inner edge to 120 nm inside
set read_buffer_via_keepout_layer V4
set read_buffer_via_keepout       {0.024 0.120}

set pin_channel_floor 8.0

# Keep-out of 8 rows, so that fewer cells crowd the register files' pin
# channels and the band under the partitions' pins, where the routes meet
set macro_halo       2.16

# Two rows more under each partition, kept from the placer's first
# spreading only. With 8 rows the global route left one edge one track
# over M2's capacity in the band, at a new place in each of three runs.
set block_band_keepout 0.54

set tap_cell         TAPCELL_ASAP7_75t_R
# The kit's rule as sign-off checks it: every cell within 30 um of a tap
# along both of its wells. Rows get a tap every 100 um, rows above and
# below offset by 50, so that a well between two rows has one every 50 um
# and no point lies more than 25 um from one; rows without a neighbour get
# more (floorplan.tcl). The 5 um left of the rule cover a cell's own half
# width (1.5 um at most) and a tap's.
set tap_distance     50
set tap_reach        25

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

#                    edge    share  ports
set pin_groups {
                     bottom  0.50   {m_axi_* clk rst_n}
                     left    1.00   {s_axil_* irq ctrl_clk ctrl_rst_n scan_*}
}
set pin_hor_layers   {M4}
set pin_ver_layers   {M3 M5}

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

set supply_pin_layer M9
set rail_width       0.018

# Offsets are to the strap's centre. Horizontal straps count from the
# blocks' lowest VDD strap, so that M6 keeps the blocks' pitch and each M8
# pair runs in the gap between two M6 pairs, clear of every via stack.
#                    layer  width  spacing  pitch  offset  from
set grid_straps {
                     {M5    0.120  0.072    10.80  1.080   core}
                     {M6    0.288  0.096     5.40  0.000   blocks}
                     {M7    0.544  4.856    10.80  5.400   core}
                     {M8    1.000  1.000    10.80  1.892   blocks}
                     {M9    1.600  3.800    10.80  5.400   core}
}

#                    lower  upper  cut pitch
set grid_connects {
                     {M1    M2     -}
                     {M2    M5     -}
                     {M5    M6     -}
                     {M6    M7     {0.34 0.08}}
                     {M7    M8     0.114}
                     {M8    M9     0.114}
}

# Each register file draws its 3 mW from 8.36 um of width
set macro_strap      {M5    0.120  0.072     2.70  0.540}

# Block supply pins on M6, reached from M9 through landings on M7 and M8.
# Sign-off draws a block's current at its centre column, on each M6 pin, so
# the M7 straps over the blocks run at half the core's pitch, VDD and VSS
# 2.7 um apart, to shorten the current's path along the pins.
set block_supply_layer M6
#                    layer  width  spacing  pitch  offset
set block_straps {
                     {M7    0.544  2.156     5.40  0.000}
}
set block_connects {
                     {M6    M7     {0.34 0.08}}
                     {M7    M8     0.114}
}

# The platform gives M8 and M9 no resistance; values of the extraction rules
set upper_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

set scan_map {
    DFFHQNx1_ASAP7_75t_ SDFHx1_ASAP7_75t_
    DFFHQNx2_ASAP7_75t_ SDFHx2_ASAP7_75t_
    DFFHQNx3_ASAP7_75t_ SDFHx3_ASAP7_75t_
    DFFHQx4_ASAP7_75t_  SDFHx4_ASAP7_75t_
    DFFLQNx1_ASAP7_75t_ SDFLx1_ASAP7_75t_
    DFFLQNx2_ASAP7_75t_ SDFLx2_ASAP7_75t_
    DFFLQNx3_ASAP7_75t_ SDFLx3_ASAP7_75t_
    DFFLQx4_ASAP7_75t_  SDFLx4_ASAP7_75t_
}
set scan_inverter    INVx2_ASAP7_75t_R
set scan_buffer      BUFx2_ASAP7_75t_R
set scan_enable_port scan_en

# Scan enable tree: one buffer for every 24 pins, placed at their centre
set scan_enable_buffer BUFx6f_ASAP7_75t_R
set scan_enable_fanout 24

# Chains 0 to 31 run through the blocks. The top's own chains are no
# longer than a block's 907 flops: 13,791 clk flops on 16 chains and 2,287
# ctrl_clk flops on 3.
set scan_chains {
    clk      {32 33 34 35 36 37 38 39 40 41 42 43 44 45 46 47}
    ctrl_clk {48 49 50}
}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set signal_layers    M2-M7
set clock_layers     M4-M7
# Tie cells and their output pins; a tie serves up to 8 pins within a
# half perimeter of 10 um
set tie_cells        {TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L}
set tie_fanout       8
set tie_span         10
# The strip's routes meet under the partitions' pins. There the global
# route of this netlist left one edge a track over capacity at 0.60 and at
# 0.55, and none at 0.57.
set place_density    0.57
set port_buffer      BUFx2_ASAP7_75t_R
# Output ports drive the specification's 4 fF load
set output_port_buffer BUFx2_ASAP7_75t_R

# Every net into the partitions' pins crosses the strip below them, which
# routes only when placement weighs congestion
set place_routability_driven 1

set placed_slack_floor -50

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# Setup at SS, hold at SS and FF, clock slew at TT
set timing_corners         {ss tt ff}

set clock_wire_layer       M5
set clock_root_buffer      BUFx12f_ASAP7_75t_L
set clock_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# Cells by level, so that each is sized to its load: the root buffer's size
# had taken two thirds of the tree
set clock_tree_buffers     {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set clock_leaf_buffers     {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L}
# Leaf clusters of 30 registers within 50 um: 3.119 mW of clock power
# against 3.226 mW with 20 within 40 um (run recovery-8)
set clock_cluster_size     30
set clock_cluster_diameter 50
set clock_ndr              root_only

# Bound on the skew that the tree builder spends on timing, in ps
set clock_max_skew         25

# Clock gates of up to 12 registers within a span (half perimeter) of
# 20 um drive them as leaves of the tree; each is sized up until the edge
# at its registers is within 45 ps at SS. The old tree's slowest edge at a
# register was 46 ps at SS; sign-off's limit is 60 ps at TT.
set clock_leaf_gate_fanout 12
set clock_leaf_gate_span   20
set clock_leaf_gate_slew   45
set clock_leaf_gate_sizes  {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}

# Clocks delayed at their root to the mean arrival of a later one, as
# follower and leader, and the buffers that delay them
set clock_followers        {ctrl_clk clk}
set clock_delay_buffer     BUFx2_ASAP7_75t_R
set clock_follow_tolerance 10
set clock_follow_limit     24

# The partitions' clock pins stand 45 ps later than the tree brings them.
# Behind the root clock gate, at global route, the paths into the
# partitions missed setup by up to 102 ps at SS, while the paths out of
# them had 152 ps of setup to spare and missed hold by 31 ps at FF, and
# the registers' paths into them held by 77 ps at FF.
set block_clock_pin        clk
set block_clock_lag        45

# Register file clocks lead the registers, which spares the hold buffers
# on their inputs; the read paths have the time. Each clock pin gets its own
# buffer, fed from the tree net that brings it nearest the lead.
set macro_clock_pins       {wclk rclk}
set macro_clock_lead       50
set macro_clock_buffer     BUFx12f_ASAP7_75t_L
set macro_buffer_delay     50
set macro_clock_tolerance  10
set macro_clock_passes     6
set macro_distance_weight  0.5

# Delay cells for hold repair alone
set hold_cells             {*/HB*xp67_ASAP7_75t_*}

# Margins of the limit repair behind the tree, in percent of each limit
set cts_slew_margin        30
set cts_cap_margin         20

# Margins of the repair behind the tree, in ps
set setup_margin           10
set hold_margin            10

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# The band under the partitions' pins is the tightest place. Above M2 the
# global router keeps its full capacity, which detailed routing fills. On
# M2, where the cells' pins are, a cut of 20% left two overflowed edges at
# a partition's corner once the band held fewer cells. At 15% the narrower
# partitions' outline left one edge a track over the cut capacity, with
# free tracks on it (GRT-9010), on the distribution bus's buffer chains
# under the partitions' pins; at 12% the route had none, and detailed
# routing ended without a marker. With the partition views of 00f30f4
# one edge in the band stood a track over the 12% cut again, with free
# tracks (GRT-9010), at x = 381 um; a cut of 10% routed clean in run
# recovery-5. With the clock clusters of 30 the repair behind the global
# route left one edge in the band over capacity at 10% and at 12%, and 8%
# routed clean with no marker (run recovery-9). With the partition views of
# b2ef680 the repair left two edges in the band two tracks over the 8% cut,
# with free tracks (GRT-9010), at x = 251 and 424 um; a cut of 6% routed
# with no overflow, and detailed routing ended without a marker after its
# first call (run release-16).
#                          layers  capacity cut
set route_layer_adjustments {
                           M2      0.06
                           M3-M7   0.00
}

# The kit has no antenna rules and no diode; the check still runs
set antenna_diode          {}
set antenna_margin         10

# Margins of the repair on the global routes, in ps. The band under the
# partitions has no track to spare, so only what misses is repaired and
# the ECO closes the rest on extracted wires. The global routes read the
# worst setup paths about 30 ps slower than the extraction after detailed
# routing (+14.1 ps after the repair, +46.4 ps routed, run release-15),
# and repairing every path that they read as missing sized up 4,028
# cells for 18 paths into u_pe3 and took the cell area over its goal.
set route_setup_margin     -30
set route_hold_margin      0

# Detailed routing starts only from a global route without overflow.
# Release 1.0 allowed 60 overflowed edges in the band under the
# partitions; with the cells recovered and M2's cut at 15% none are left
# (run recovery-3).
set route_overflow_allowed 0

# Detailed routing starts only from timing this close, in ps
set route_setup_floor      -40
set route_hold_floor       -10

# Buffer in front of each half of a net's loads where sizing leaves a
# limit broken on routed wires
set limit_buffer           BUFx6f_ASAP7_75t_R

# Calls of the detailed router, each going on from the last. With the M7
# straps, one rebuild left 16 markers after three calls, in the register
# files' pin channels, and a sixth call on the same wires closed them.
set detail_route_calls     6

# ---------------------------------------------------------------------------
# ECO
# ---------------------------------------------------------------------------

# Repair rounds on extracted wires, and the slack each must leave, in ps.
# Sign-off's extraction puts the top's clock tree about 7 ps later at FF
# than the flow's (u_dispatcher's registers), so hold keeps that in hand
# too; sign-off's setup read about 3 ps under the flow's, and the routed
# top came out at +5.9 ps on the control-to-core crossing into the
# dispatcher, so setup keeps a margin as well.
set eco_rounds             2
set eco_setup_margin       8
set eco_hold_margin        12

# Flat timing of the engine takes the clock reference of the buffer port
# at the mean arrival of every register, the partitions' included. Those
# arrive about 20 to 50 ps ahead of the top's own registers (the top's
# tree meets the partitions' latest internal branch), so that reference
# stood 23 ps ahead of the top's own at SS, and hold from the buffer
# port's inputs and rst_n missed there by up to 8.3 ps. Every hold repair
# holds these inputs 25 ps earlier than their constraints.
set port_hold_margin       25
set port_hold_inputs       {clk m_axi_* clk rst_n}

# Behind the partitions' clock lag their registers arrive later than the
# top's own, which moves flat timing's reference later: on the first
# routed layout with the lag, the buffer port's inputs missed setup there
# by up to 23.5 ps while the top alone met it with 11.8 ps. Every setup
# repair holds these inputs 40 ps later than their budgets.
set port_setup_margin      40
set port_setup_inputs      {clk m_axi_* 400 clk rst_n 400}

# Port registers off the mean by more than this at SS, in ps, on the
# route's extraction move to a nearer tree net. Sign-off read the two
# reset registers 15 to 18 ps further from the mean than the flow's
# extraction did (run recovery-4), against its 50 ps limit. The clusters
# of 30 leave up to 185 port registers 20 to 25 ps off the mean, and moving
# them all at once overloaded the leaves that took them (run recovery-8).
set port_skew_aim             26
set port_skew_passes          2
set port_skew_distance_weight 0.5

# Registers whose clock pin slews slower than this at SS, in ps, after the
# port registers' moves get a buffer of their own. Sign-off allows 60 ps
# at TT, and the top's leaves read up to 70 ps at SS for 47 at TT. The
# buffer's delay is taken as 30 ps in choosing the net that it taps, and
# each um to that net's driver as 1.5 ps: the port registers' weight of
# 0.5 chose a trunk net 74 um away, and the register behind the buffer
# came out 75 ps late.
set clock_pin_slew_aim        85
set clock_pin_buffer          BUFx4_ASAP7_75t_L
set clock_pin_buffer_delay    30
set clock_pin_distance_weight 1.5

# ---------------------------------------------------------------------------
# Final
# ---------------------------------------------------------------------------

set fill_cells             {FILLER_ASAP7_75t_R  FILLERxp5_ASAP7_75t_R
                            FILLER_ASAP7_75t_L  FILLERxp5_ASAP7_75t_L
                            FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Cells without logic, left out of the netlist
set physical_cells         {TAPCELL* FILLER* DECAP*}

# The register files have no layout in the kit
set gds_black_boxes        {fakeregfile*}

# Layout picture, in pixels across
set picture_width          480
