# ----------------------------------------------------------------------
# route_settings.tcl
# Clock tree, routing and hand-off settings
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Timing corners
# ----------------------------------------------------------------------

set repair_corners            {slow fast}

# The kit's extraction rules are nominal; the sign-off and the hand-off take the slow corner with 12%
# more capacitance and the fast one with 12% less, the spread of the kit's other rule sets
set capacitance_scale(slow)   1.12
set capacitance_scale(typ)    1.0
set capacitance_scale(fast)   0.88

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

# Memory clock pins hang on buffers of their own off an earlier net of the tree, climbing while their
# inputs lack hold, up to this much earlier than before at the slow corner. Below their registers' leaves
# the inputs lack up to 0.85 ns of hold at the slow corner and 0.47 ns at the fast one, the memories'
# 0.15 ns included, with 6.1 to 7.1 ns of setup, the enables' included. A tree level gives some 0.17 ns
# at the slow corner and 0.07 ns at the fast one, so the fast corner decides how far a group climbs. At
# 1.5 ns the inputs keep over 4.5 ns of setup.
set macro_clock_advance       1.50

# Each of those buffers drives at most this much wire, which keeps the memory clock pins' slew within
# the tree's
set macro_clock_buffer        sg13g2_buf_16
set macro_clock_reach         800.0

# A port's functional and test clock pins may differ by this much at any corner
set macro_clock_pair_skew     0.020

# The pixel clock mux's copies for the sensor ring's port A take whatever drive placement's repair gave it.
# The test clock's copy selects its clk_core input by a tie cell: input, tie cell and its pin
set clock_mux_cell            sg13g2_mux2_*
set clock_mux_select          {A0 {sg13g2_tielo L_LO} A1 {sg13g2_tiehi L_HI}}

# The pixel clock's port drives the mux and its clone through one buffer
set clock_port_buffer         sg13g2_buf_8

# Setup repair before routing works on estimated wires. Release 2.0's first layout with the flow's timer
# aligned to the sign-off (run N2) read the worst path 0.18 ns below its global-route estimate once
# routed, so the margin is release 3.0's goal of 0.250 ns and that 0.18 ns
set setup_margin              0.43

# Hold margin before routing. The memories' pins get 0.15 ns more, and the routed repair settles the rest.
set hold_margin               0.03
set macro_hold_uncertainty    0.15
set macro_setup_uncertainty   0.25
set macro_clock_pins          {A_CLK B_CLK A_BIST_CLK B_BIST_CLK}
set hold_cells                {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# The routed repair aims at the hold goal of 0.050 ns, plus the flow's agreement with the sign-off (its
# final hold within 1 ps of the sign-off's in every mode and corner on release 3.0's layout, run S37) and
# a guard of 15 ps for the hold that routing the repaired nets took back in release 2.0
set routed_hold_margin        0.066

# Setup repaired again on the routed wires, with the sign-off's parasitics, to the release's setup goal
# (0.250 ns) and 80 ps more, since at a margin of 0.45 ns the repair stopped at 0.422 ns in run N2
set routed_setup_margin       0.33

# Downsizing on the routed wires keeps this much setup slack, the goal and a guard of 0.15 ns that the
# repair after it and the changed routes can take back
set downsize_setup_margin     0.40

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
# vertical layers also carry the crossings between the bands past the inner tiers. Release 1.1 withheld
# 0.3, 0.25 and 0.05 on Metal2 to Metal4. With the surround color's RTL the last global route left a track
# over on Metal2, Metal3 or Metal4 edges in one spot above calib_store bank 0's pins (runs N1 to N4),
# which the power grid's via stacks already narrow, at either placement density tried
set route_adjustment(Metal1)  0.3
set route_adjustment(Metal2)  0.1
set route_adjustment(Metal3)  0.15
set route_adjustment(Metal4)  0.0
set route_adjustment(Metal5)  0.0

set antenna_diode             sg13g2_antennanp
set antenna_margin            10
set fill_cells                {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Metal1 kept free around each memory's outline, in um
set macro_metal1_keepout      1.0
