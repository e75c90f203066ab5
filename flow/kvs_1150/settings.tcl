# Top level settings, 1.15 GHz grade

# Floorplan, pins, grid, tree, routing and spare clusters of the 1.06 GHz grade
source $::env(FLOW_DIR)/kvs/settings.tcl

# Threshold voltages
# Repairs take LVT and RVT first. SLVT is freed only for the paths that still miss, and barred again once it
# holds slvt_stop_share of the standard cells, to leave room under the 28% limit for hold repair and later changes.
set slvt_pattern *_ASAP7_75t_SL
set slvt_stop_share 0.24

# Via resistances in ohm a cut, the kit's values as the sign-off extraction sets them
set cut_resistances {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

# Reserved track of the clock trunk
# Placement sees the M6 gcells of the trunk's row with a share less capacity for other nets. Once the trunk is
# built, its nets are routed first and kept to their pins' span, so that the buses cannot bend it.
set trunk_reserve_layer M6
set trunk_reserve_share 0.15

# Fill, with the SLVT fillers that the rows need beside SLVT cells
lappend filler_cells FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

# Stages on the routes
# The trunk's nets are routed in detail before the rest. The 1.06 GHz grade's routed hold margin of 28 ps covered
# 9 ps between the reference registers of the flow's two-corner session and sign-off's, and 9 ps of extraction
# that read hold better than sign-off's. The grade extracts with sign-off's via resistances, so its margin keeps
# the first part and 10 ps beside it (G9: the hold buffers of 28 ps cost the write data inputs their setup).
set corners_script kvs/corners.tcl
set first_net_drivers {clk_root* clk_middle* clk_branch_* clk_tap_*_leg_*}
set routed_hold_margin 19

# Test ports
# The scan enable's drivers are sized up on the global routes, and those of test mode on the routed wires, until
# each of their nets is under this slew at SS, in ps, which leaves room under the library's 320 ps.
set test_port_slew_target 220
set routed_port_trees {test_mode}

# Buffer that splits a long net over its slew limit on the routed wires
set slew_split_buffer BUFx12f_ASAP7_75t_L

# Hold buffers that a path under the setup margin may shed: those with this much hold slack, in ps, or more,
# which is the routed hold margin and the delay of one buffer at FF
set hold_trim_threshold [expr {$routed_hold_margin + 15}]
