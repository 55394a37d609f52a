# ----------------------------------------------------------------------
# route_settings.tcl
# Clock tree, routing and hand-off settings
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Timing corners
# ----------------------------------------------------------------------

set repair_corners            {slow fast}

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# The cells' Liberty allows a fan-out of 8, on clock nets too
set cts_cluster_size          8
set cts_max_skew              0.15
set cts_max_slew              0.18

# Sites of padding on each side of a clock buffer, by its drive strength
set clock_buffer_padding      {sg13g2_buf_16 6 sg13g2_buf_8 4 default 2}
set clock_pin_radius          50.0

# The cells on the memories' pins stand within 62 um of the pin edge (99 % of them, halo included);
# trunk buffers of the clock trees keep clear of that strip
set clock_trunk_keepout       70.0

# Sign-off extracts the slow corner with 12% more capacitance than the flow's nominal rules, which
# cost up to 0.35 ns on long paths; setup repair keeps more than that in hand, since at 0.3 ns a
# changed route left one memory read path 10 ps short at sign-off
set setup_margin              0.4

# Hold margins before routing; the memories' pins get 0.1 ns more, and the routed repair settles the rest.
# The routed repair keeps 0.15 ns, since routing the hold cells takes back some 15 ps and the
# sign-off's fast extraction, at 0.88 times the rules' capacitance, some 35 ps more
set hold_margin               0.03
set macro_hold_uncertainty    0.15
set macro_setup_uncertainty   0.25
set macro_clock_pins          {A_CLK B_CLK A_BIST_CLK B_BIST_CLK}
set hold_cells                {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set routed_hold_margin        0.15

# ----------------------------------------------------------------------
# Buffer trees of test and reset nets
# ----------------------------------------------------------------------

# Buffer cells by level of the tree, leaves first; the last one serves every level above
set tree_buffers              {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_fanout               8
set tree_inverter             sg13g2_inv_4
set clock_gate_cell           sg13g2_slgcp_1
set reset_pins                {RESET_B SET_B}
set reset_tree_least_sinks    16

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

# Capacity withheld from global routing by layer; crowding Metal2 slows detailed routing most, but the
# vertical layers also carry the crossings between the bands past the inner tiers
set route_adjustment(Metal1)  0.3
set route_adjustment(Metal2)  0.3
set route_adjustment(Metal3)  0.25
set route_adjustment(Metal4)  0.05
set route_adjustment(Metal5)  0.0

set antenna_diode             sg13g2_antennanp
set antenna_margin            10
set fill_cells                {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Metal1 kept free around each memory's outline, in um
set macro_metal1_keepout      1.0
