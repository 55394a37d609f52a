# ----------------------------------------------------------------------
# settings.tcl
# Floorplan, grid, scan and placement settings
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

set core_utilization          0.56
set core_aspect_target        1.40
set die_aspect_max            1.45
set core_margin_x             20.16
set core_margin_y             22.68
set site_name                 CoreSite
set site_width                0.48
set row_height                3.78

# Cell area that design repair adds before the placement is legal, as a share of the netlist's
set repair_allowance          0.05

# A fixed core outline overrides the one derived from the netlist's area (0 derives). Release 4.0's
# outline is frozen from the derivation on the netlist of the RTL frozen at acb557f (51,825 cells,
# 949,958 um2 with Q-only scan flops): the tier row with both crossing gaps sets the width
set core_width_fixed          2642.40
set core_height_fixed         1837.08

# ----------------------------------------------------------------------
# Macro tiers, north to south, west to east
# ----------------------------------------------------------------------

# Each tier lists unit and bank of its macros and the orientation that turns their pins to their band
set tier_order                {n_outer n_inner s_inner s_outer}
set tier_macros(n_outer)      {calib_store 0 calib_store 1 value_ring 0 value_ring 1}
set tier_macros(n_inner)      {calib_store 2 calib_store 3 value_ring 2 value_ring 3}
set tier_macros(s_inner)      {sensor_ring 0 sensor_ring 1 tile_cache 0 tile_cache 1}
set tier_macros(s_outer)      {sensor_ring 2 sensor_ring 3 tile_cache 2 tile_cache 3}
set tier_orient(n_outer)      R0
set tier_orient(n_inner)      MX
set tier_orient(s_inner)      R0
set tier_orient(s_outer)      MX

# The outer tiers stand off the core edge; S-outer is pushed east to leave the south-west free
set outer_tier_inset          40.0
set s_outer_align             east
set macro_halo                10.0

# Memories side by side in a tier stand apart. Abutted, the kit's main rules fail at the seam between
# their edge cells (Metal1 spacing between two single-port memories, Metal3 width and spacing between a
# dual-port and a single-port one), and at 0.5 um NWell spacing fails; from 1 um on both rule sets pass
set macro_spacing             2.0

# Gap east of the inner tiers for the wires between the bands. The crossing count of run S4 put 159 nets
# there, 42 % of the Metal2 and Metal4 tracks of 90 um and 48 % of 80 um
set crossing_gap_min          80.0
set crossing_gap              90.0

# The inner tiers also stand off the west core edge: the register port, the test logic and the
# sampler's reads reach the north band there. The crossing count of run S4 put 419 nets into this gap,
# 67 % of its tracks, which the core margin alone cannot carry
set inner_tier_west_gap       150.0

# The inner tiers stand back to back with a seam between them: the memories' Metal4 supply pins run
# to their edges, and VDD of one would touch VSS of the other
set inner_tier_seam           2.0

# Units whose cells go to the band of their memories
set band_units(band_a)        {locator calib_store value_ring}
set band_units(band_b)        {sensor_ring sampler tile_cache warp reg_port regs}

# ----------------------------------------------------------------------
# Pins and layers
# ----------------------------------------------------------------------

set pin_layer_horizontal      Metal3
set pin_layer_vertical        Metal2
set south_west_pins_width     250.0
set signal_layer_bottom       Metal1
set signal_layer_top          Metal5

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

set ring_width                5.0
set ring_spacing              2.0
set ring_offset               2.0
set followpin_width           0.44

# Metal5 straps 14 rows apart, each midway between two followpins (6.5 rows up)
set strap_m5_width            1.0
set strap_m5_pitch            52.92
set strap_m5_offset           24.57
set strap_tm1_width           4.0
set strap_tm1_pitch           60.0

# The chip feeds the grid at three taps a rail on the north and south core edges, centered at a sixth,
# a half and five sixths of the die width; the VDD tap lies this far west of each center, VSS as far east
set supply_tap_offset         15.0
set macro_strap_width         2.0
set macro_strap_pitch         20.16

# The memories' grids end at their east and west edges, but reach 0.5 um past a TopMetal1 strap that
# lies over an edge (power_grid.tcl). Where the grids on both sides of a gap claim one strap, the grid
# stage runs neither under it.
set macro_grid_halo           {0.0 10.0 0.0 10.0}
set macro_seam_clearance      0.5

# Metal5 buses along the north and south core edges spread each tap's current over every TopMetal1
# strap of its rail. No cell is placed under them, and each bus keeps clear of the first free row's rail
set edge_bus_height           22.68
set edge_bus_width            8.6
set edge_bus_gap              2.0
set edge_bus_clearance        1.0

# The outer bus of each edge is the rail of the grid's last Metal5 strap there, which it covers
set edge_bus_outer(south)     VSS
set edge_bus_outer(north)     VDD

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

# A flop becomes the Q-only scan flop, or the one with Q_N where its Q_N drives a net. Any other
# sequential master stops the swap. Every drive of both starts with scan_family.
set scan_flop                 sg13g2_sdfrbpq_1
set scan_flop_inverted        sg13g2_sdfrbp_1
set scan_swap_masters         {sg13g2_dfrbpq_1 sg13g2_dfrbp_1}
set scan_family               sg13g2_sdfrbp
set scan_chain_count          8
set scan_strip_height         40.0
set scan_chain_no_end         {*first_stage*}

# Clock domains follow each other on the chains in this order, so that the few links between domains
# run only where a crossing bound already holds (reg to core, core to pix)
set scan_domain_order         {clk_reg clk_core clk_pix}

# The last flop of a chain drives scan_out, which is timed on clk_core, and its clock arrives near the
# clock's mean once the tree stands (cts.tcl)
set scan_chain_end_clock      clk_core
set scan_chain_end_spread     0.25

# A link into a later-clocked branch that would need two delay cells or more gets a lockup latch, its
# reset tied high. One sg13g2_dlygate4sd3_1 gives about these delays at the slow and fast corners.
set scan_lockup_cell          sg13g2_dllrq_1
set scan_lockup_tie           sg13g2_tiehi
set scan_lockup_delay(slow)   0.66
set scan_lockup_delay(fast)   0.29

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

set place_density             0.65

# Windows {x1 y1 x2 y2 percent} in um whose cell density global placement holds under the percent given:
# the strip above calib_store bank 2's pins, from its halo 120 um up, and tighter at the hot spot
set place_density_windows     {{170 1171 560 1291 55} {560 1171 760 1291 45} {760 1171 955 1291 55}}
set macro_read_pins           {*DOUT*}
set layout_dont_use           {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dlygate*}

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------

# One island: kind, cell, count and the tie that its inputs take, besides a tie-high and a tie-low of
# its own. The kit has no o21ai or xor2 of drive 2, so those two are of drive 1.
set spare_island              {flop sg13g2_sdfrbpq_1 2 low
                               nand sg13g2_nand2_2  2 high
                               nor  sg13g2_nor2_2   2 low
                               inv  sg13g2_inv_2    2 high
                               aoi  sg13g2_a21oi_2  1 low
                               oai  sg13g2_o21ai_1  1 low
                               mux  sg13g2_mux2_2   1 low
                               xor  sg13g2_xor2_1   1 high
                               buf  sg13g2_buf_4    1 high}
set spare_tie_high            sg13g2_tiehi
set spare_tie_low             sg13g2_tielo

# An island takes three rows of this width
set spare_island_width        27.84

# Every row site of the standard-cell area has an island within this reach, Manhattan, from the site's
# middle to the island's. The sites are chosen for a reach shorter by the margin, which the legalization
# of later stages takes up when it moves the islands' cells: by 1.9 um at most on the layout of release
# 3.0's netlist in this floorplan.
set spare_reach               200.0
set spare_reach_margin        5.0
set spare_site_step           10.0

# Islands stay out of the strip in front of a memory's pins, as the clock tree's trunk buffers do
set spare_pin_strip           60.0

# A site whose square of this side holds more than this share of cell area is taken only for cells that
# no other site reaches: above the memories' pins such a spot is also where global routing is tightest
set spare_density_window      60.0
set spare_density_max         0.68

# A spare flop takes the domain of the flops within this distance of its island (clk_core unless another
# domain holds the share given of them), on the clock net of that domain's reset synchronizer, which no
# clock gate follows
set spare_domain_radius       100.0
set spare_domain_share        0.25
set spare_domain_synchronizers {clk_core u_core_reset_sync clk_pix u_pix_reset_sync clk_reg u_reg_reset_sync}

# Spare cells may be this share of the placed cells at most
set spare_share_max           0.025
