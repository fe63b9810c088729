# ===========================================================================
# analytics_pe.tcl : layout settings of the processing element
# ===========================================================================

set level partition

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

set macro_masters {fakeram_256x64 fakeram7_64x256}
set block_masters {}

# Tiny cells crowd the pins, as in synthesis; clock gates stay as built
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFASRHQN* DHLx* DLLx*}

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# Core from the netlist: cells and macros over the core, height over width.
# The height snaps to the 2.16 um macro grid and the width follows it, so
# a near-square aspect takes whichever grid step lies nearer. The top's
# width is four partitions wide, and its die goal leaves the partition
# about 131.5 um: at 1.0 the height snapped down and the die came out
# 131.706 um wide; at 1.02 it snaps up. A utilization of 0.5314 gives a
# core of 2,322 sites by 59 macro grid steps and a die of 129.708 x 131.760
# um (17,090 um2) for netlists of 8,490 to 8,493 um2 of cells and macros.
set core_utilization 0.5314
set core_aspect      1.02

# Core edge to die edge; 2.16 um is 8 rows and 45 M4 tracks, so macros
# flush with the core stay on the M4 pin grid
set core_margin      2.16

# Macro y on a multiple of the rows and of the 0.048 um M4 pitch
set macro_grid_y     2.16
set macro_grid_x     0.054

# Staging banks along the north edge, two mirrored pairs
set staging_master   fakeram_256x64
set staging_channel  10.0

# Run-head buffer on the west edge, pins east
set run_head_master  fakeram7_64x256

# Least free channel in front of a macro's pin edge
set pin_channel_floor 8.0

# Keep-out around every macro: no rows, so no cells
set macro_halo       1.08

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

# Every port on the south edge, in the middle 80%
set pin_edge         bottom
set pin_edge_share   0.80
set pin_hor_layers   {M4}
set pin_ver_layers   {M3 M5}

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

set supply_pin_layer M6
set rail_width       0.018

# Offsets are to the strap's centre, from the core edge
#                    layer  width  spacing  pitch  offset  from
set grid_straps {
                     {M5    0.120  0.072    10.80  1.080   core}
                     {M6    0.288  0.096    10.80  1.080   core}
}

#                    lower  upper  cut pitch
set grid_connects {
                     {M1    M2     -}
                     {M2    M5     -}
                     {M5    M6     -}
}

set block_connects {}
set upper_layer_resistance {}

# Denser M5 over the memories, for their 3 mW each
set macro_strap      {M5    0.120  0.072     5.40  0.540}

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

# Plain flop to scan flop; every scan flop has only QN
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

# Clock port and the scan_in / scan_out bits of its chains
set scan_chains {
    clk {0 1 2 3 4 5 6 7}
}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set signal_layers    M2-M6
set clock_layers     M4-M6
# Tie cells and their output pins; a tie serves up to 8 pins within a
# half perimeter of 10 um
set tie_cells        {TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L}
set tie_fanout       8
set tie_span         10
set place_density    0.60
set place_routability_driven 0
# The placer's timing repair only in its pass at an overflow of 0.18, not
# also in the one at 0.3, where cells still stand spread and their wires
# long: 1,558 placement buffers for 1,940, no setup repair behind the tree
# for 1,101 cells, and setup at the final stage +32.0 ps for +35.2 (run
# recovery-2). The top kept both passes: there its global route read
# -160 ps for -48 ps.
set place_repair_overflow 0.18
set port_buffer      BUFx2_ASAP7_75t_R
# Output ports drive the top's wires across the strip, up to 350 um and
# 60 fF; a BUFx2 there left every such net to the top's repair, which
# gave them about three buffers each
set output_port_buffer BUFx4_ASAP7_75t_R

# Placed timing must lie within this of the period, in ps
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
# Leaf clusters of 30 registers within 50 um: clusters of 20 within 40 um
# gave the tree 1,919 buffers and the partition 5,167.8 um2 of cells, over
# its goal (run release-12)
set clock_cluster_size     30
set clock_cluster_diameter 50
set clock_ndr              root_only

# Bound on the skew that the tree builder spends on timing, in ps
set clock_max_skew         25

# The tree's slew aim at the registers, 37.5 ps at SS unscaled, is scaled
# by 0.8 / 0.6 to 50 ps. Sign-off's limit is 60 ps at TT, where edges are
# about two thirds of SS's: an aim of 62.5 ps and leaf gates at 55 ps gave
# 36 ps at TT (sign-off's clock_slew_ps) and 1.215 mW of clock power, an
# aim of 50 ps and leaf gates at 45 ps 1.262 mW, the stock aim 1.359 mW.
set clock_load_ratio       0.8

# Clock gates of up to 16 registers within a span (half perimeter) of
# 30 um drive them as leaves of the tree; each is sized up until the edge
# at its registers is within 55 ps at SS. With gates of up to 32 registers
# from synthesis, a fanout of 32 left edges of 86 ps at SS.
set clock_leaf_gate_fanout 16
set clock_leaf_gate_span   30
set clock_leaf_gate_slew   55
set clock_leaf_gate_sizes  {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}

# Clocks delayed at their root to the mean arrival of a later one, as
# follower and leader, and the buffers that delay them
set clock_followers        {}
set clock_delay_buffer     BUFx2_ASAP7_75t_R
set clock_follow_tolerance 10
set clock_follow_limit     24

# Memory clocks lead the registers, which spares the hold buffers on
# their inputs; the read paths have the time. Each clock pin gets its own
# buffer, fed from the tree net that brings it nearest the lead.
set macro_clock_pins       {clk}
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

#                          layers  capacity cut
set route_layer_adjustments {
                           M2-M6   0.25
}

# The kit has no antenna rules and no diode; the check still runs
set antenna_diode          {}
set antenna_margin         10

# Margins of the repair on the global routes, in ps; the tree's hold
# margin mostly covers the routes
set route_setup_margin     10
set route_hold_margin      5

# Detailed routing starts only from a global route without overflow
set route_overflow_allowed 0

# Detailed routing starts only from timing this close, in ps
set route_setup_floor      -20
set route_hold_floor       -5

# Buffer in front of each half of a net's loads where sizing leaves a
# limit broken on routed wires
set limit_buffer           BUFx6f_ASAP7_75t_R

# Calls of the detailed router, each going on from the last
set detail_route_calls     3

# ---------------------------------------------------------------------------
# ECO
# ---------------------------------------------------------------------------

# Repair rounds on extracted wires, and the slack each must leave, in ps
set eco_rounds             2
set eco_setup_margin       0
set eco_hold_margin        5

# Sign-off takes the buffer port's clock reference at a register nearer
# the tree's early branches than the flow does: on the layout of a5f438f
# it took u_merge.head_q[2][103] (295.8 ps at SS) where the flow took
# u_match.key_q[2][91] (304.7 ps), so hold from the read-data inputs read
# 7.8 ps worse there and missed by 0.3 ps. The ECO's hold repair holds
# these inputs 6 ps earlier than their constraints (a minimum input delay
# of 20 ps); a margin of 10 ps in every repair took the partition's cell
# area 50 um2 up.
set eco_port_hold_margin   6
set port_hold_inputs       {clk rddata_*}
set port_hold_base         20

# ---------------------------------------------------------------------------
# Final
# ---------------------------------------------------------------------------

set fill_cells             {FILLER_ASAP7_75t_R  FILLERxp5_ASAP7_75t_R
                            FILLER_ASAP7_75t_L  FILLERxp5_ASAP7_75t_L
                            FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Cells without logic, left out of the netlist
set physical_cells         {TAPCELL* FILLER* DECAP*}

# Memories have no layout in the kit
set gds_black_boxes        {fakeram*}

# Layout picture, in pixels across
set picture_width          480
